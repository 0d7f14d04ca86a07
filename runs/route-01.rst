route-01: first pass through routing and a partial sign-off run
==================================================================

The placed database of place-02 (before the stitching and supply fixes of
place-03) was taken through the clock tree, routing, extraction, GDS and
views, with ``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl``,
``flow/stream.py`` and ``flow/views.tcl`` at 8 threads, in a separate build
folder. The scripts were committed in 46d844a. The database differs from
what they now build in three ways: routing ran in two sessions, the trunk's
non-default rule was taken off net ``clk`` by hand before detailed routing,
and the clock buffers beside the SRAMs and on the trunk had the names of
their nets (fixed in ``flow/cts.tcl``, not yet rerun).

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - hold at FF
     - hold at SS
   * - clock tree, before repair
     - -60.5 ps
     - -1,417.7 ps
     - -122.3 ps
     -
   * - clock tree, after repair
     - +5.02 ps
     - 0
     - +14.64 ps
     - +23.80 ps
   * - global route and repair
     - +4.97 ps
     - 0
     - +10.21 ps
     - +19.00 ps
   * - routed, extracted, ``func``
     - +1.44 ps
     - 0
     - -4.80 ps
     - -17.51 ps

* Global routing: 0 overflow on every layer. Detailed routing: 0 router
  violations, 388,678 um of wire, 938,516 vias, 27 min 53 s with fill, 13.6 GB.
* After the clock tree: 14,621 um2 of cells and SRAMs at 61%, with 6,114 hold
  buffers.
* Clock at SS from ``mgu_ss.spef``: insertion 353.9 ps and skew 93.4 ps over
  every register and SRAM clock pin, against limits of 350 and 80 ps. The
  clock report with extraction in its own session gave 267.1 ps and 71.7 ps
  on the same database. The difference was not explained, and the SPEF
  figures stand as the result.

The tree builder puts the 161 clock gates and the 505 ungated registers on
separate trees, and its balancer adds six or seven delay buffers of about
17 ps to the ungated tree. The ungated tree also has a level with a fan-out
of 19 (83 fF) whose next stage takes 89 ps. The trunk itself costs about
99 ps.

Sign-off, partial
-----------------

``signoff run signoff/mgu.toml -j 8`` on this database, as far as it had
reported when this record was written::

    PASS  size, placement, design, grid, bench, coverage, lvs, macros, corners
    ERROR rtl, structure, crossings, equiv, power, ir
          Cannot add cell `\clk_sram_a0' because a signal with the same name was already created
    FAIL  parasitics   44 of 93831 loaded nets have no or partial parasitics: _000068_, _003598_ ...
    FAIL  electrical   81 ports meet logic with no buffer or pad between: apb_penable, apb_pready ...
    FAIL  slack        hold/func/SS: -0.018777 ns, scan_in[1] to u_level_buffers.g_position[1].read_data_q[1]/SI

Setup passed in both modes at every corner. The only slack misses are hold
from ``scan_in[1]``. The netlist-based checks stopped on the name clash of
the clock buffers. Routing, DRC, the clock checks, gate-level simulation and
mutants had not reported.

Next
----

* Rerun from place-03 with the renamed clock buffers, so that the netlist
  checks run.
* Buffer every port (``electrical``), and repair hold on the scan inputs.
* Find the 44 nets without parasitics.
* Rework the tree below the trunk: remove the delay buffers that over-balance
  the ungated tree and split the heavy level, then measure from the SPEF.

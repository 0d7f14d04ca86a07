Release 1.0
===========

Release 1.0 of the MGU hard macro is commit d244843, built and signed off in
run ``route-08``: the commit was cloned into an empty folder with an empty
build folder, and one ``make signoff`` at 8 threads built it from synthesis
to GDS, wrote the hand-off views with ``make views``, ran the sign-off
command and the project's checks, and ended with exit status 0 after
6,070 s on 2026-12-24. Later commits add only records and notes.

Verdict
-------

::

    SIGNOFF PASS mgu: 27 passed; not applicable: lock, frozen, antenna,
          rebuilt, levels, faults, record
    checked build/final/mgu.odb: 2057 datapath slots, 8033 flops in 17 chains, 0 failures
    clk at SS: 7966 sinks (8 SRAM), insertion 337.4 ps, earliest 278.0 ps, skew 59.4 ps
    FOURSTATE PASS
    SCAN PASS 17 chains

::

    signoff run signoff/mgu.toml --release (same build folder, 1,940 s)
    SIGNOFF PASS mgu: 28 passed; not applicable: lock, frozen, antenna,
          rebuilt, levels, faults

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - route-08
   * - core clock, setup at SS
     - 943 ps in every mode and corner
     - +5.95 ps in ``func``, +354.7 ps in ``shift``
   * - hold
     - met at every corner
     - +3.1 ps at FF, +14.7 ps at TT, +19.3 ps at SS
   * - box and Kaiser regions
     - at most 1,500 and 3,500 clocks
     - 1,276 and 3,276
   * - read-to-write latency
     - at most 44 clocks
     - 34
   * - bit-exact results
     - every beat
     - 12 of 12 bench runs, RTL and gate level
   * - outline
     - 199.152 x 124.470 um, fixed at RTL freeze
     - 24,788.4 um2, met
   * - clock and APB pins
     - at the south-west corner, within 12 um, ``clk`` nearest
     - x 1.116 to 9.756 um on the south edge
   * - clock insertion and skew at SS
     - at most 350 and 80 ps (plan: 300 and 60)
     - 337.4 and 59.4 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 56.0 ps
   * - port registers
     - within 5% of the period of the mean arrival
     - port skew 29.2 ps
   * - routing
     - no overflow, no violation, signals on M2 to M7
     - 0, 0, 403,175 um
   * - DRC and LVS
     - no class beyond a stock block's
     - pass (0 violations)
   * - static IR drop
     - 3% per rail
     - 1.86% at 69.9 mW
   * - SLVT share
     - at most 32% of cells
     - 2.03%
   * - datapath registers on their slots
     - every one
     - 2,057 of 2,057
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 29 of 30, 18 of 20
   * - coverage
     - 90% of lines and branches
     - 100% and 99.9%
   * - four-state outputs and scan shift
     - none unknown, every chain
     - pass, 17 of 17
   * - size
     - about 51,000 cells (corrected to the measured netlist)
     - 85,918 (pending row ``planned_size``)

Views
-----

``make views`` wrote ``build/handoff`` in the same run: the merged GDS (the
SRAM an empty cell, since the platform has no layout for it), the abstract
``mgu.lef``, ``mgu_ss.lib`` and ``mgu_ff.lib``, ``mgu.v`` and
``mgu_physical.v``, ``mgu_ss.spef`` and ``mgu_ff.spef`` (the same
extraction), ``mgu_func.sdc`` and ``mgu_shift.sdc``, ``datapath.tcl`` with
``datapath_slots.tsv``, ``signoff.txt``, a README and a MANIFEST with sizes,
sha256 and the commit. Each was read once into the tool that uses it, from
copies checked against the MANIFEST:

* OpenROAD, the abstract into a fresh database with the technology LEF: a
  macro of 199.152 x 124.470 um with 259 pins (136 signal inputs, 121
  signal outputs, VDD and VSS), signal pins 137 on M4 and 120 on M5, supply
  pins 9 and 10 straps on M9, and one outline-sized obstruction on each of
  M1 to M8, none on M9.
* OpenROAD, the netlists linked with the cell and SRAM LEFs: ``mgu.v`` with
  88,113 instances (8 SRAMs), 87,884 nets and 257 ports; ``mgu_physical.v``
  with 426,072 instances, the same nets and ports.
* OpenSTA, the Liberty views: cell ``mgu`` with 126 setup, 123 hold and 121
  clock-to-output arcs a corner. ``scan_en`` and the eight unread
  ``apb_pwdata`` bits have no arcs. Clock-tree paths of ``clk`` at SS run
  241.3 to 339.1 ps, at FF 170.9 to 245.7 ps.
* OpenSTA, both SDC files in a clean session with ``mgu.v``: no message,
  clocks ``clk`` and ``pclk``, no unconstrained endpoint in ``func``; no
  build path or procedure in either file.

One source and one result port against the block's own timing at SS (final
database, SS SPEF, ``func`` constraints without the driving cell, as the
views are written):

.. list-table::
   :header-rows: 1

   * - figure
     - Liberty view
     - block
   * - ``src_data[0]`` setup slack (input 377 ps after the clock)
     - 324.0 ps
     - 301.7 ps
   * - ``src_data[0]`` hold slack
     - 82.5 ps
     - 61.6 ps
   * - ``res_data[0]`` clock to output, latest
     - 519.4 ps
     - 545.7 ps

The views leave out the block's 5% derates, which account for each
difference exactly (setup arc -83.8 ps = 173.32/1.05 + 30.29 - 265.20/0.95).
A 5% cell derate on the macro at the chip restores the clock-to-output arc,
but setup and hold at the inputs stay about 22 ps optimistic; the
integration notes say so.

Not run or resting on estimates
-------------------------------

* The SRAM has a typical-only Liberty view, used at every corner behind a
  10% derate, and no layout; its timing, power and IR drop are estimates.
* The FF SPEF is the SS extraction, since the platform's rules hold one RC
  corner.
* rtl and equiv compare in ``func`` (scan_en = 0); 20 of 8,285 register
  next states rest on random cycles. Scan rests on the scan shift run.
* ``TEXELS_PER_CLOCK`` = 4 (review item R7) is not built.
* The sign-off mutant check counts three survivors (22, 97, 109), which only
  the project's own tests see.

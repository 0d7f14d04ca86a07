route-13: spare cells and derated views, signed off (release 1.1)
=================================================================

Commit 3b565d3 was cloned into an empty folder with an empty build folder,
and one ``make signoff`` at 8 threads built it from synthesis to GDS and the
hand-off views, ran the sign-off command, packaged the views again with its
report, and ran the project's checks. It ended with exit status 0 after
13,295 s on 2026-12-25. The run had the machine to itself until the
sign-off command, which shared it with the checks of the run record below.
The excerpts under ``route-13/`` were written afterwards from the same build
folder by ``runs/excerpts.py``.

The flow is that of 16887ad; the commits after it change only the
spare-cell check's handling of a global placement and the records. Run
``route-12``, a clean clone of 16887ad, was cut off in detailed routing when
its machine stopped, and its build folder and log went with it.

Against route-08 the run holds:

* 26 islands of 41 spare cells, locked before global placement (3a8644a);
* setup repair with ``scan_en`` at 0, and the chain re-stitch passing the
  spare flip-flops by (4b6c9bd);
* the ECO stage mending hold below 8 ps and setup below 6 ps (91a0298);
* no clock branch moved across the estimated mean by more than 5 ps, and at
  most 24 loads on a net that takes port registers (16887ad);
* Liberty views that carry the block's derates, compared port by port in
  ``make views`` (8e0e954).

Verdict
-------

::

    SIGNOFF PASS mgu: 27 passed; not applicable: lock, frozen, antenna,
          rebuilt, levels, faults, record
    VIEWS PASS FF: 246 ports compared, 11 without timing by design, 0 failed,
          worst optimism 0.06 ps at apb_prdata[21] min
    VIEWS PASS SS: 246 ports compared, 11 without timing by design, 0 failed,
          worst optimism 0.04 ps at apb_prdata[8] min
    checked build/final/mgu.odb: 2057 datapath slots, 8033 flops in 17 chains, 0 failures
    SPARES PASS 1066 cells in 26 islands
    clk at SS: 7966 sinks (8 SRAM), insertion 335.9 ps, earliest 274.0 ps, skew 61.9 ps
    insertion delay 335.9 ps misses the target of 300 ps
    skew 61.9 ps misses the target of 60 ps
    FOURSTATE PASS
    SCAN PASS 17 chains

Figures against route-08
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-08
     - route-13
   * - setup at SS, ``func`` (sign-off)
     - +5.95 ps
     - +9.81 ps
   * - setup at SS, ``shift`` (sign-off)
     - +354.7 ps
     - +341.1 ps
   * - hold at FF, TT, SS (sign-off)
     - +3.1, +14.7, +19.3 ps
     - +8.3, +13.2, +12.9 ps
   * - clock-pin slew at TT (sign-off)
     - 56.0 ps
     - 37.1 ps
   * - insertion and skew at SS (``tests/flow/clock_report.tcl``)
     - 337.4 and 59.4 ps
     - 335.9 and 61.9 ps
   * - clock skew and port skew at SS (sign-off's own)
     - 53.7 and 29.2 ps
     - 56.8 and 34.0 ps
   * - insertion at TT and FF (earliest to latest)
     - 223.2 to 277.8, 194.0 to 249.0 ps
     - 219.8 to 275.0, 190.6 to 245.2 ps
   * - cells placed, cell area
     - 88,105, 11,277 um2
     - 89,246, 11,491 um2
   * - design area with the SRAMs after the tree (flow log)
     - 14,176 um2 (59%)
     - 14,382 um2 (60%)
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - wire length
     - 403,175 um
     - 404,189 um
   * - DRC
     - 0
     - 0
   * - static IR drop, power at TT
     - 1.86% at 69.9 mW
     - 1.86% at 69.7 mW
   * - SLVT share
     - 2.03%
     - 2.21% (1,968 of 89,246 cells)
   * - datapath slots, scan chains
     - 2,057 of 2,057, 17 of 17
     - 2,057 of 2,057, 17 of 17
   * - mutants, coverage
     - 29 of 30, 18 of 20; 100% and 99.9%
     - 29 of 30, 18 of 20; 100% and 99.9%

The spare cells take 116.8 um2, 0.48% of the core of 24,094 um2. Global
placement started at 56.1% (its own count, spares included), and sign-off
reads 59.8% on the final database.

Cause and effect
----------------

Setup. The worst path at SS is no longer the sRGB table lookup of encode
stage 1 (design review M4) but a read path of the level buffers,
``u_level_buffers.read_parity_q`` to ``u_decode_even.s1_channel1[7]``
(+9.81 ps; ``route-13/worst_paths.txt``). Setup was repaired with
``scan_en`` at 0 at every stage, so the tree stage began with 185 failing
endpoints and ended at +5.03 ps estimated.

Hold. The routed database read -12.61 ps of hold at FF on a scan input
path (``u_lane_r.vmul_weight_q[5]``), so the ECO stage repaired it: 11 hold
buffers, 22 nets routed again and 3 more rewired beside them, to +8.33 ps
estimated. Sign-off reads +8.33 ps at FF. Route-08 skipped the ECO stage
with +7.27 ps estimated and signed off at +3.1 ps.

Clock-pin slew. The port register step put no register on a net with more
than 24 loads, and moved none (249 port registers, none more than 30 ps
from the estimated mean). The worst clock pin at TT is
``u_decode_even.s2_channel3[5]`` at 37.1 ps.

Skew. Insertion fell by 1.5 ps, but the earliest register came 4.0 ps
earlier than in route-08, so the project's skew rose from 59.4 to 61.9 ps:
within the specification's limit of 80 ps, 1.9 ps over the plan's 60 ps.
The earliest registers are the 18 ``read_data_q`` port registers of level
buffer position 2, behind their read clock gate
(``u_level_buffers.g_position[2].read_clk``), at 274.0 to 277.0 ps, with
the first stage of ``u_renorm.u_square_y`` next at 276.1 ps; the latest is
``u_level_buffers.decode_valid_q`` at 335.9 ps, and the mean over the 7,966
sinks is 311.0 ps after extraction against 348.1 ps estimated (a listing of
the extracted arrivals from the final database and SPEF, run once for this
record and not committed). The tree stage estimated every port register
within 30 ps of the mean; sign-off reads ``read_data_q[12]`` 34.0 ps before
its own mean of 288.1 ps (limit 47.2 ps). Extraction took about 37 ps off
the mean but less off this gated branch, the same error of the
estimate with clock wires on M5 by branch that moved a branch in route-10.

Spare cells
-----------

``tests/flow/check_spares.tcl`` on the final database: 1,066 cells in 26
islands, 116.8 um2, every one locked, inputs tied, outputs open. By kind:
78 ``SDFHx1``, 104 ``AO22x1``, 78 ``XOR2x1``, 78 ``AOI21x1``, 78
``OAI21x1``, 130 ``NAND2x1``, 130 ``NOR2x1``, 104 ``BUFx2``, 156
``INVx1``, 104 ``TIELOx1`` and 26 ``TIEHIx1``, all LVT. Every island holds
the same 41 cells in 4 rows, about 4.2 x 1.1 um (4.49 um2). Island centres
in um from the die's south-west corner, from the final database:

.. list-table::
   :header-rows: 1

   * - islands
     - centres (x, y)
   * - 00 to 05
     - (6.5, 16.2), (15.3, 46.7), (15.3, 77.5), (62.4, 16.2), (43.4, 46.7),
       (43.4, 77.5)
   * - 06 to 11
     - (51.2, 108.0), (71.6, 46.7), (71.6, 77.5), (71.7, 108.0),
       (99.7, 10.3), (107.5, 47.8)
   * - 12 to 17
     - (99.7, 82.6), (99.7, 108.0), (127.8, 10.3), (124.4, 47.8),
       (124.4, 77.5), (127.8, 108.0)
   * - 18 to 25
     - (156.0, 16.2), (156.0, 46.7), (156.0, 77.5), (156.0, 108.0),
       (184.6, 16.2), (184.1, 46.7), (184.1, 77.5), (184.1, 108.0)

``make check-spares-fault`` on this database removed the 41 cells of island
``spare_05``; the check then failed:

::

    FAIL 25 spare islands, planned 26
    FAIL u_lane_b.u_hmul_odd.s1_carry_row\[21\]$_DFF_P_ of u_lane_b lies 25.6 um
         from the nearest island, more than 25.0 um
    SPARES FAIL 2

``make compare-base-faults BASE_DB=build/final/mgu.odb`` compared the final
database with itself and with a copy written back unchanged (BASE SAME,
35 s and 33 s), and with five altered copies, each of which it failed:

::

    moved: caught, BASE CHANGED 3 differences
    flipped: caught, BASE CHANGED 3 differences
    resized: caught, BASE CHANGED 3 differences
    flavor: caught, BASE CHANGED 3 differences
    unfilled: caught, BASE CHANGED 2 differences

Not run or resting on estimates
-------------------------------

* The run took 13,295 s, against 6,070 s for route-08: global placement took
  35 minutes and detailed routing 47, and the ECO stage routed again for
  30 minutes. The machine was a new one of the same kind; the stage times
  of route-08 were not kept, so the share of each cause is not known.
* The cause of the early gated branch is argued from the estimate's error
  seen in route-10; the estimate and extraction of that branch were not
  compared stage by stage in this run.

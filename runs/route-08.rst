route-08: pins at the corner, hold and skew at their cause, signed off
======================================================================

Commit d244843 was cloned into an empty folder with an empty build folder,
and one ``make signoff`` at 8 threads built it from synthesis to GDS and the
hand-off views, ran the sign-off command, packaged the views again with its
report, and ran the project's checks. It ended with exit status 0 after
6,070 s, part of it beside run route-07 and CI. The excerpts under
``route-08/`` were written afterwards from the same build folder by
``runs/excerpts.py``.

The RTL is that of route-06 (dd3f77b). Against route-06 the run holds:

* the clock, reset and APB pins at the south-west corner, with the south
  SRAM row one corner column of 10.8 um east of the core edge (route-07);
* scan chains stitched again after the tree by clock leaf, and hold margins
  of 10 ps at the tree and at global route, with the SRAM pins' extra 30 ps
  of hold uncertainty removed;
* clock gates and register-only leaf buffers moved after the tree to the
  ungated nets that bring their registers nearest the mean arrival;
* the global placement stage of its own, which CI stops at, and the hand-off
  packaging in ``build/handoff``.

Cause and fix
-------------

Pins. The pins lay 66.8 to 74.9 um from the corner in route-06. Under the
south SRAM pair (a trial of 7f5f6bd) the port's drive carried a 45 um stub
and the trunk's end came 50 ps later, so the SRAM row moved east instead.
The trunk now runs 167.6 um in three stages and ends at 140.9 ps (98.6 ps in
route-06, both estimated), which the specification's clocking section
budgets.

Hold. Most hold buffers of route-06 sat on shift paths between flops on
different clock leaves (4,018) and on SRAM pins behind the extra
uncertainty (2,904), and the global route margin of 20 ps above the tree's
15 ps rebuffered another 3,530 shift paths. Chains ordered by leaf and
arrival and margins taken from the measured change between placement
estimate and extraction removed them.

Skew. The tree builder balances gated branches in whole delay buffers, and
one more on the ungated tree set route-06's latest sinks 12.2 ps later. The
rebalancing after the tree moved 29 and then 14 branches.

.. list-table::
   :header-rows: 1

   * - figure
     - route-06
     - route-08
   * - ``clk`` and the APB group on the south edge
     - x 66.780 to 74.844 um
     - x 1.116 to 9.756 um
   * - hold buffers in the tree stage's database
     - 7,932 (log: 6,999)
     - 3,396 (log: 1,599)
   * - hold buffers added at global route (log)
     - 3,530
     - 175
   * - hold buffers in the final database, area
     - 11,462, 835.6 um2
     - 3,571, 260.3 um2
   * - hold at FF, sign-off
     - +10.4 ps
     - +3.1 ps
   * - hold at SS, sign-off
     - +13.8 ps
     - +19.3 ps
   * - clock insertion at SS (``tests/flow/clock_report.tcl``)
     - 308.9 ps
     - 337.4 ps
   * - clock skew at SS (same report)
     - 72.3 ps
     - 59.4 ps
   * - sign-off clock figures: mean arrival, skew, clock-pin slew at TT
     - see route-06, 67.0 ps, 44.8 ps
     - 287.9 ps, 53.7 ps, 56.0 ps
   * - port skew at SS
     - 25.1 ps
     - 29.2 ps
   * - cell area (sign-off)
     - 11,856 um2
     - 11,277 um2
   * - placed cells (sign-off)
     - 96,083
     - 88,105
   * - routed wire (sign-off)
     - 389,476 um
     - 403,175 um

The hold buffer counts are instances named ``hold*`` in the databases; the
resizer's log line counts fewer than it leaves. Route-08 trades hold margin
at FF (+3.1 ps) for 7,891 fewer buffers, and its clock-pin slew (56.0 ps at
TT) stands closer to the limit of 60 ps than route-06's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - hold at FF
     - hold at SS
   * - placement, after repair (flow constraints)
     - +3.49 ps
     - 0
     -
     -
   * - clock tree, after repair
     - +5.29 ps
     - 0
     - +9.11 ps
     -
   * - global route, after repair
     - +5.17 ps
     - 0
     - +9.82 ps
     - +30.49 ps
   * - routed, extracted (ECO stage's view, both modes)
     - +5.95 ps
     - 0
     - +7.27 ps
     -
   * - sign-off, ``func``
     - +5.95 ps
     - 0
     - +3.1 ps
     - +19.3 ps
   * - sign-off, ``shift``
     - +354.7 ps
     - 0
     - +3.1 ps
     - +19.3 ps

* Synthesis: 85,918 cells in the unit report (sign-off counts 85,874),
  53.94% of the frozen core.
* Clock tree: trunk of three stages over 167.6 um, 14,176 um2 of cells and
  SRAMs (59%). The ECO stage found nothing to mend (setup +5.95 ps, hold
  +7.27 ps, no slew or capacitance violation).
* Global routing: 0 overflow, 543,089 um. Detailed routing: 0 violations
  after 25 min 19 s.
* Clock at SS from the final SPEF: insertion 337.4 ps, earliest 278.0 ps,
  skew 59.4 ps, within the limits of 350 and 80 ps and the skew target of
  60 ps, not the insertion target of 300 ps. The same report with the TT
  libraries gives 223.2 to 277.8 ps, with the FF libraries 194.0 to 249.0 ps.
* Static IR drop 1.86% of VDD at 69.9 mW (TT, ``func``, activity of the
  bench's ``test=workload``; SRAMs 47.9 mW); 0 DRC violations (24,529
  markers in rules that stock blocks break too); LVS pass.
* SLVT share 2.03% (1,789 of 88,105 cells); 2,057 of 2,057 datapath
  registers on their slots; 8,033 scan flops in 17 chains, and the clock and
  APB pins inside the corner window (``make check-final``); the scan shift
  simulation passed all 17 chains of the final netlist; the four-state run
  passed.
* Bench: box region 1,276 clocks, Kaiser region 3,276, latency 34.
* Mutants: 29 of 30, and 18 of 20 in control; survivors 22, 97 and 109, which
  ``make unit-lane`` and ``make bench-checks`` see on patched RTL.
* Coverage: 100% of lines, 99.9% of branches.
* rtl: 8,265 of 8,285 registers' next states proved, 0 differences in 64
  random runs of 20,000 cycles.

Sign-off
--------

::

    PASS  size, structure, placement, grid, design, bench, macros,
          crossings, equiv, coverage, parasitics, electrical, slack,
          corners, lvs, power, constrained, clocks, exceptions, sdc,
          gatesim, routing, ir, drc, mutants, rtl, goals (27 checks)
    SIGNOFF PASS mgu: 27 passed; not applicable: lock, frozen, antenna,
          rebuilt, levels, faults, record

Not run or not shown: rtl and equiv compare with scan_en = 0, and scan rests
on the scan shift run; paths through the SRAMs rest on their typical-only
view behind a 10% derate; the FF SPEF is the SS extraction; power leaves out
glitches.

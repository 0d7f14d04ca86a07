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

Worst setup path at SS
----------------------

This section was added after the release from a later reading of the same
database (``build/final/mgu.odb`` and its SS SPEF, functional constraints,
propagated clocks, OpenROAD at 2 threads).

The worst path (+5.95 ps, as in sign-off) is the sRGB encode of the blue
channel in encode stage 1. It starts at ``u_renorm.u_scale_z.s2_product[17]``,
exponent bit 2 of the z scaling product, which holds the filtered blue value
in every format because the scale is exactly 1.0 outside SNORM regions. It
ends at ``u_encode.s1_srgb_code[0][22]``, which is bit 6 of the blue code
(synthesis packed the three 8-bit codes into one register). The netlist
builds the 832-row threshold table as a sum of products: an AND4 decodes
exponent bits 22:17 and two buffers spread it to 45 loads, the AND2 of
fanout 8 adds bits 16:13 and selects one 16-row block, and the OR5, OR5,
OR4 and OR5 chain forms the row's first-threshold flag, which is set in 250
rows with no small cover. The compare of ``magnitude[8:0]`` with the
threshold, the carry of the base code into bit 6 and the zero and 255
select follow. Each stage was identified by evaluating the routed gates
over all 16,384 index values against the RTL table.

.. list-table:: Worst path by stage
   :header-rows: 1

   * - stage
     - gates
     - delay (ps)
   * - clock to output
     - SDFHx1
     - 69.06
   * - exponent predecode, 45 loads
     - INV, BUFx3, INV, AND4, BUFx6f, BUFx10
     - 182.82
   * - 16-row block select
     - AND2x2, fanout 8
     - 80.39
   * - row decode and flag OR tree
     - AO21, OR5, OR5, OR4, OR5
     - 286.65
   * - compare ``magnitude[8:0] >= entry[18:10]``
     - NOR2, AOI21, OA211, OA211
     - 142.77
   * - carry into bit 6 and sum
     - AND3, AND2, XOR2
     - 91.60
   * - zero and 255 select
     - OA21
     - 23.18

Twenty-two endpoints lie within 20 ps of the worst (7 within 10 ps, 535
within 50 ps), counted with ``find_timing_paths -endpoint_path_count 1`` and
checked against the ``slack_max`` of every register input and output.

.. list-table:: Endpoints within 20 ps of the worst
   :header-rows: 1

   * - register
     - endpoints
     - worst slack (ps)
   * - ``u_encode.s1_srgb_code[2]`` bits 3 to 7 (blue)
     - 5
     - 5.95
   * - ``u_encode.s1_srgb_code[0]`` bits 4 to 7 (red)
     - 4
     - 11.17
   * - ``u_encode.s1_srgb_code[1]`` bits 4 and 5 (green)
     - 2
     - 16.50
   * - ``u_lane_a.u_hmul_odd.s1_sum_row``
     - 4
     - 23.94
   * - ``u_lane_a.u_hmul_even.s1_sum_row``
     - 2
     - 22.38
   * - ``u_lane_b.u_hmul_odd.s1_sum_row``
     - 2
     - 22.12
   * - ``u_lane_b.u_vmul.s1_sum_row``
     - 1
     - 23.10
   * - ``u_decode_even.s1_channel0``
     - 2
     - 17.33

The lane endpoints start at the weight's sign bit (``weight_q[11]``) and the
decode endpoints at ``u_level_buffers.read_parity_q``. A speed-grade job
could register the table entry and ``magnitude[8:0]`` in stage 1 and do the
compare and increment in stage 2, which would take the compare and carry
(about 234 ps in this report) off the path without another clock, or move
the OR tree, compare and carry to SLVT. Only SS in the functional mode was
read, and whether a real blue value drives this exact chain was not checked.

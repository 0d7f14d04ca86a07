route-05: one make signoff from a clean clone, with the clock-gate split
=========================================================================

Commit 0957bde was cloned into an empty folder with an empty build folder,
and one ``make signoff`` at 8 threads built it from synthesis to GDS and the
hand-off views, then ran the sign-off command and the project's checks
(7,777 s in all, exit status 2 because one check failed). Against route-04 it
holds three changes:

* RTL 999b534 (after freeze, reason from the rtl check of route-04): the
  seed A and its Newton-step copies hold only bits 15:0, and the three
  squares do not hold their odd exponent bit.
* The clock tree script splits a clock gate whose registers span more than
  120 um (commit 3a31863). Only the output counter's write-back gate
  qualified: 11 registers near the level buffers and 32 about 130 um east.
* The floorplan keeps the outline fixed at freeze; the new netlist starts at
  54.04% in it.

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
     - -112.85 ps
     - -845.2 ps
     -
     -
   * - clock tree, after repair
     - +5.65 ps
     - 0
     - +13.41 ps
     -
   * - routed, extracted (ECO stage's view, ``func``)
     - +4.20 ps
     - 0
     - +10.50 ps
     -
   * - sign-off, ``func``
     - +4.20 ps
     - 0
     - +11.3 ps
     - +19.6 ps
   * - sign-off, ``shift``
     - +381.1 ps
     - 0
     - +11.3 ps
     - +19.6 ps

* Placement ended 112.85 ps short on ``u_registers.stalls_q[31]``: synthesis
  had folded the late stall flag (about 360 ps from the read issue) into the
  head of the 32-bit increment, a chain of eight OR5 gates. The clock tree
  stage's repair recovered it. RTL dd3f77b builds the increments apart.
* Clock tree: 5,122 hold buffers, 14,593 um2 of cells and SRAMs (61%). The
  estimated mean register arrival fell from 322.0 ps (route-04) to 295.6 ps.
* Global routing: 0 overflow, 536,295 um. Detailed routing: 0 violations,
  399,380 um, 26 min 34 s. ``route-05/congestion.txt`` holds the layer table.
* Clock at SS (``tests/flow/clock_report.tcl``, final SPEF): insertion
  296.7 ps, skew 57.4 ps, within the plan's 300 and 60 ps. Sign-off: clock-pin
  slew at TT 28.3 ps (limit 60; 67.5 ps in route-04), skew 53.1 ps, port
  skew 25.2 ps. ``route-05/clock_tree.txt`` holds the reports.
* Static IR drop 1.84% of VDD at 70.0 mW; 0 DRC violations (24,719 markers
  in rules that stock blocks break too, not judged); LVS pass.
* SLVT share 2.25% (2,169 of 96,390 cells); 2,057 of 2,057 datapath
  registers on their slots; 8,033 scan flops in 17 chains (``make
  check-final``); the scan shift simulation passed all 17 chains of the final
  netlist; the four-state run passed.
* Bench: box region 1,276 clocks, Kaiser region 3,276, latency 34.

``route-05/worst_paths.txt`` holds the worst setup and hold path of ``clk``
in each mode, and ``route-05/layout.png`` the layout (all four written by
``runs/excerpts.py``).

Sign-off
--------

::

    PASS  size, structure, placement, design, grid, crossings, bench, equiv,
          macros, parasitics, electrical, slack, coverage, corners, lvs,
          constrained, clocks, exceptions, sdc, power, routing, gatesim, ir,
          drc, mutants, goals (26 checks)
    FAIL  rtl          24 of 8286 registers' next states differ from the RTL:
                       u_renorm.u_newton.s2_sum[0] ... [23];
                       32 registers of the RTL have no partner (the near-path
                       difference of the two sums of squares, which nothing reads)
    SIGNOFF FAIL mgu (not signed off)

The rtl check went from 154 registers (route-04) to 24. The rest lie behind
the Newton step's operation flag: the step always subtracts, so the flag's
next state is the constant 1, which synthesis removes and the check cannot
pair. RTL e440097 stops holding that flag.

Mutants: 29 of 30, and 18 of 20 in control. A new control mutant survives
(109: lane A's reset of its half tag at stage 3 lost). It cannot change a
beat: in the mutant netlist the reset write of ``half_q[3]`` is overridden
by the shift in every clock out of reset, so only its value during reset is
kept; it reaches ``half_q[4]`` in the first clock after reset and is gone the
next, while ``half_q[4]`` is read only with the pair-sum valid, which reset
clears and which rises many clocks later. All twelve bench runs pass with
it (run by hand with ``+signoff_mutant=109`` on the sign-off's bench).

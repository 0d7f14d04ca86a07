route-06: one make signoff from a clean clone, signed off
==========================================================

Commit dd3f77b was cloned into an empty folder with an empty build folder,
and one ``make signoff`` at 8 threads built it from synthesis to GDS and the
hand-off views, then ran the sign-off command and the project's checks. It
ended with exit status 0 after 6,425 s. The excerpts under ``route-06/``
were written afterwards from the same build folder by ``runs/excerpts.py``
of commit aff6008, which reads only that folder and the flow's scripts.

Against route-05 it holds two RTL changes, each after freeze with its reason
from a report of route-05: the Newton step's adder no longer holds its
operation flag (e440097), and the REGIONS and STALLS increments are built
apart from their enables (dd3f77b).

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
     - +1.53 ps
     - 0
     -
     -
   * - clock tree, after repair
     - +4.35 ps
     - 0
     - +13.97 ps
     -
   * - routed, extracted (ECO stage's view, ``func``)
     - +5.07 ps
     - 0
     - +9.25 ps
     -
   * - sign-off, ``func``
     - +5.07 ps
     - 0
     - +10.4 ps
     - +13.8 ps
   * - sign-off, ``shift``
     - +393.2 ps
     - 0
     - +10.4 ps
     - +13.8 ps

* Synthesis: 85,918 cells (decode 7,000; lanes 46,638; renormalization and
  encode 23,677; buffers, read issue, output counter and FIFO 5,374; APB and
  registers 2,082; top and ports 1,147), 53.94% of the frozen core.
* Placement met the flow's constraints (+1.53 ps; route-05: -112.85 ps on
  the STALLS increment).
* Clock tree: 6,999 hold buffers (5,122 in route-05), 14,504 um2 of cells
  and SRAMs (60%). The ECO stage found nothing to mend.
* Global routing: 0 overflow, 525,014 um. Detailed routing: 0 violations,
  389,475 um, 22 min 32 s. ``route-06/congestion.txt`` holds the layer table.
* Clock at SS (``tests/flow/clock_report.tcl``, final SPEF): insertion
  308.9 ps, skew 72.3 ps: within the limits of 350 and 80 ps, not within the
  plan's 300 and 60 (route-05: 296.7 and 57.4). Sign-off: clock-pin slew at TT
  44.8 ps (limit 60), skew 67.0 ps, port skew 25.1 ps at SS.
* Static IR drop 1.84% of VDD at 70.1 mW; 0 DRC violations (24,631 markers
  in rules that stock blocks break too, not judged); LVS pass.
* SLVT share 2.04% (1,959 of 96,083 cells); 2,057 of 2,057 datapath
  registers on their slots; 8,033 scan flops in 17 chains (``make
  check-final``); the scan shift simulation passed all 17 chains of the final
  netlist; the four-state run passed.
* Bench: box region 1,276 clocks, Kaiser region 3,276, latency 34.
* Mutants: 29 of 30, and 18 of 20 in control. The survivors are 22, 97 and
  109 of route-05, argued there and in the README; none can change a beat.
* Coverage: 100% of lines, 99.9% of branches.

Sign-off
--------

::

    PASS  size, placement, structure, grid, design, equiv, bench, crossings,
          macros, coverage, parasitics, electrical, slack, corners, lvs,
          power, constrained, exceptions, clocks, sdc, gatesim, ir, routing,
          drc, mutants, rtl, goals (27 checks)
    SIGNOFF PASS mgu: 27 passed; not applicable: lock, frozen, antenna,
          rebuilt, levels, faults, record

Notes of the sign-off that stand as limits of what was shown:

* rtl and equiv compare with scan_en = 0; scan is tested by the scan shift
  simulation. In rtl, 20 of 25,049 compare points (bit 0 of the carry-save
  sum row in the twelve lane multipliers, and bits 7:6 of the B addresses of
  the four level-buffer positions) rest on 20,000 random cycles, not on a
  proof. Its list of unproved points also names 32 RTL registers without a
  partner: the near-path difference of the two sums of squares, which
  nothing reads.
* Paths through the SRAMs rest on their typical-only Liberty view behind a
  10% derate, and the SRAM power on its stated figure, so those are
  estimates.
* The DRC deck ran on 52 of the die's 260 windows; asap7 has no LVS deck, and
  the check traced metal and vias to the cells' pins.
* Power is from a run without cell delays, so glitch power is left out.

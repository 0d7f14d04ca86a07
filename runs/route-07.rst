route-07: clock and APB pins at the south-west corner, stopped in routing
=========================================================================

Commit 7bf4bf2 was cloned into an empty folder with an empty build folder,
and ``make signoff`` at 8 threads built it through global routing. It moves
``clk``, ``rst_n``, ``pclk``, ``presetn`` and the APB pins to the south-west
corner and starts the south SRAM row one corner column of 10.8 um east of
the core edge, so that the first clock trunk buffer stands beside the pin.
The tree and routing scripts were those of route-06. The run was stopped in
the second iteration of detailed routing, to give the machine to run
``route-08``, which carries the same floorplan with the hold and skew fixes.

Cause and fix
-------------

A trial floorplan of commit 7f5f6bd kept the south SRAM pair at the corner
and ran the pins north over it on M5. Its tree stage put the first trunk
buffer 45 um north of the pin, beyond the SRAM, and the estimate reached
that buffer at 34.8 ps and the trunk's end at 148.6 ps, against 9.1 and
98.6 ps in route-06, because the port's BUFx2 drive carried the whole stub.
With the corner column the first buffer stands 3 um from the pin. The trunk
is 167.6 um long against 102.1 um, and it has three stages, since a single
125 um segment reached 124 ps of slew in that trial.

.. list-table::
   :header-rows: 1

   * - figure
     - route-06
     - route-07
   * - ``clk`` pin, x on the south edge
     - 66.780 um
     - 1.116 um
   * - APB group, x
     - 66.780 to 74.844 um
     - 1.116 to 9.756 um (floorplan)
   * - trunk length, stages
     - 102.1 um, 2
     - 167.6 um, 3
   * - first trunk buffer, arrival at its input (estimated)
     - 9.1 ps
     - 9.1 ps
   * - end of the trunk, arrival at its output (estimated)
     - 98.6 ps
     - 140.9 ps
   * - mean register arrival after the tree (estimated)
     - 302.8 ps
     - 340.5 ps
   * - latest register and skew after the tree (estimated)
     - 336.3 ps, 72.3 ps
     - 376.9 ps, 66.2 ps
   * - placement, setup at SS
     - +1.53 ps
     - +3.49 ps
   * - tree stage, setup at SS and hold at FF
     - +4.35 ps, +13.97 ps
     - +5.01 ps, +14.36 ps
   * - hold buffers in the tree stage's database
     - 7,932
     - 7,748
   * - global route: overflow, wire, setup, hold at FF
     - 0, 525,014 um, see route-06
     - 0, 528,416 um, +3.16 ps, +18.46 ps

The estimated arrivals come from ``tests/flow/clock_report.tcl`` and the
tree stage's report on the tree database, with clock wires on M5. In
route-06 the latest register was extracted 27 ps earlier than estimated,
which puts route-07's tree near 350 ps, the limit. Detailed routing,
extraction and sign-off were not run. The floorplan check on the trial
floorplans passed the corner window, and on the final database of route-06
it fails on all 85 pins.

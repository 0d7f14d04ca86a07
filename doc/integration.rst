MGU integration notes
=====================

The MGU is a hard macro of one copy engine, 199.152 x 124.470 um, with its
signal pins on M4 and M5 at the die edge, its supply pins on M9 and a cover
on every layer from M1 to M8. These notes give what the copy engine and the
chip need around it. Port timing and behaviour are in the MGU interface note.
Every figure below comes from run ``route-17`` (commit ``6040193``, release
1.1), whose views ``make views`` writes to ``build/handoff``, unless another
run is named. Release 1.2 is the same layout with a metal-only change: STATUS
gains DONE (bit 10), scan chain 0 gains one flip-flop, and seven via stacks
join the grid under the north SRAM row. Its views are written by ``make n1``
to ``build/n1/build/handoff``, and the figures that it changes are given
below for run ``route-20`` (commit ``f41f8a3``, release 1.2).

Pins
----

Coordinates are pin centres in um from the die's south-west corner, read
from the hand-off abstract. Pins on the south and north edges are given by
x (their centres lie 0.042 um inside the edge), those on the west and east
edges by y. The APB, source and result buses run in bit order at a pitch
of 0.096 um, except where a pin skips a track under a supply strap. The scan
ports are not in bit order, so their range is given.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge and layer
     - position
   * - clock
     - ``clk``
     - south, M5
     - x 1.116
   * - clock
     - ``pclk``
     - south, M5
     - x 1.692
   * - reset
     - ``rst_n``
     - south, M5
     - x 1.212
   * - reset
     - ``presetn``
     - south, M5
     - x 1.788
   * - APB
     - ``apb_paddr[11:0]``
     - south, M5
     - x 1.884 (apb_paddr[0]) to 2.940 (apb_paddr[11])
   * - APB
     - ``apb_penable``
     - south, M5
     - x 3.036
   * - APB
     - ``apb_prdata[31:0]``
     - south, M5
     - x 3.132 (apb_prdata[0]) to 6.108 (apb_prdata[31])
   * - APB
     - ``apb_pready``
     - south, M5
     - x 6.204
   * - APB
     - ``apb_psel``
     - south, M5
     - x 6.300
   * - APB
     - ``apb_pslverr``
     - south, M5
     - x 6.396
   * - APB
     - ``apb_pwdata[31:0]``
     - south, M5
     - x 6.492 (apb_pwdata[0]) to 9.660 (apb_pwdata[31])
   * - APB
     - ``apb_pwrite``
     - south, M5
     - x 9.756
   * - source stream
     - ``src_data[63:0]``
     - west, M4
     - y 67.356 (src_data[0]) to 73.404 (src_data[63])
   * - source stream
     - ``src_last``
     - west, M4
     - y 73.500
   * - source stream
     - ``src_ready``
     - west, M4
     - y 73.596
   * - source stream
     - ``src_valid``
     - west, M4
     - y 73.692
   * - result stream
     - ``res_data[63:0]``
     - east, M4
     - y 65.052 (res_data[0]) to 71.100 (res_data[63])
   * - result stream
     - ``res_last``
     - east, M4
     - y 71.196
   * - result stream
     - ``res_level[2:0]``
     - east, M4
     - y 71.292 (res_level[0]) to 71.484 (res_level[2])
   * - result stream
     - ``res_ready``
     - east, M4
     - y 71.580
   * - result stream
     - ``res_valid``
     - east, M4
     - y 71.676
   * - scan
     - ``scan_en``
     - north, M5
     - x 98.748
   * - scan
     - ``scan_out[16:0]``
     - north, M5
     - x 98.844 (scan_out[6]) to 100.380 (scan_out[5])
   * - scan
     - ``scan_in[16:0]``
     - north, M5
     - x 196.860 (scan_in[9]) to 198.396 (scan_in[0])

Clocks
------

``clk`` (943 ps) and ``pclk`` (5 ns) are asynchronous to each other. Both
enter at the south-west corner, where the GPU clock spine ends, ``clk``
nearest the corner. The clock insertion below runs from the pin to the
register clock pins, with the parasitics of the final extraction and the
pin driven as by a BUFx2 (``tests/flow/clock_report.tcl`` with each
corner's libraries):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest
     - latest
   * - SS (0.63 V, 100 C)
     - 276.8 ps
     - 330.5 ps
   * - TT
     - 220.3 ps
     - 269.7 ps
   * - FF
     - 190.8 ps
     - 239.9 ps

The neighbouring copy-engine blocks balance against these arrivals. The Liberty
views carry the same insertion as min and max clock-tree paths, and the chip
must time the macro with propagated clocks, because with an ideal clock
OpenSTA takes that insertion out of every arc.

Resets
------

* Both resets are asynchronous and active low, and each must be held low
  for at least 10 ns, and for at least two ``pclk`` cycles and ten ``clk``
  cycles while a clock runs slower than rated.
* The copy engine's ends of the source and result streams must be reset by
  the same ``rst_n``. A core reset discards the region in progress and every
  queued result, so a stream end that kept running would lose its framing.
* After ``rst_n`` every register is 0, so software writes the weights and
  then CTRL with ENABLE set before the source can send. ``presetn`` alone
  leaves a region running.
* From release 1.2, software polls STATUS until DONE is 1, clears it with a
  write of 0x400, then reads REGIONS, which counts every region ended so far:
  DONE shows that at least one region has ended since it was last cleared.
  BUSY does not fall between regions that the source streams back to back.
  A release 1.1 block reads bit 10 as 0, so a driver for both keeps
  comparing the REGIONS count there.

Port budgets
------------

Inputs of the source stream and ``res_ready`` are budgeted at 377 ps after
the clock at the registers, and outputs of the result stream and
``src_ready`` at 424 ps before it, both counted from the mean clock arrival
at the registers. APB ports have 2.5 ns each way on ``pclk``. Every port has
a register next to its pin, so the copy engine sees flip-flop outputs and
drives flip-flop inputs.

Timing views
------------

The Liberty views ``mgu_ss.lib`` and ``mgu_ff.lib`` carry the block's
derates (5% on cells and wires, 10% on the SRAM), so the chip must not
derate the macro's arcs again.

Each view starts from the nominal model that ``write_timing_model`` writes
in a session of its own corner. Every setup and hold value, and every point
of the clock-to-output tables, is then moved by the difference between the
slack that the nominal model gives and the block's own slack with its
derates, both timed with the hand-off constraints, a BUFx2 driving each input
and each load of the tables. We measure this difference rather than scale the
model by 5%, because the nominal model also leaves out the slew of the input
drivers and the resistance of the output wires, and it counts clock latency
into the reset inputs, whose bound ignores it. Each output also gets a second
clock-to-output arc for its shortest path, since the single arc of
``write_timing_model`` gave the chip up to 166 ps of hold slack at the
outputs that the block does not have.

* The second clock-to-output arc carries an SDF condition of the functional
  mode (``scan_en`` low), because OpenSTA merges arcs that differ in their
  tables only. The whole model holds in the functional mode.
* The model takes no input slew, so every arc is exact for a BUFx2 driving
  each input, ``clk`` and ``pclk`` included. With ideal edges at the pins the
  shortest clock-to-output arcs read long at every output, by up to 2.50 ps
  at SS (``apb_prdata[15]``) and 1.00 ps at FF (``apb_prdata[31]``), and the
  other checks err on the safe side (``make ideal-edge`` on ``route-17`` and
  ``route-20``). A chip whose clock edges at the pins are sharper than a
  BUFx2's therefore reads up to that much hold slack too much at the
  flip-flops that capture these outputs.
* The setup arcs of ``rst_n`` and ``presetn`` hold the delay to the reset
  synchronizers without clock latency. The chip must bound those wires as
  the block does, by a maximum delay of one core period that ignores clock
  latency.
* The insertion delays of ``clk`` and ``pclk`` stay nominal. They serve the
  chip's clock balancing and do not enter timing with propagated clocks.
* ``make views`` times every port in the block and around the view at both
  corners, with the port delays counted from the clock pins, and fails when
  the view gives any port more than 1 ps of slack beyond the block's. In
  ``route-17`` the largest excess is 0.06 ps at SS (``apb_prdata[15]``) and
  0.12 ps at FF (``apb_prdata[31]``), both on the shortest clock-to-output
  arc.

Power
-----

* Supply pins are the M9 straps of VDD and VSS (VDD 9 straps from x 5.48 to 178.28 um, VSS 10 straps from x 3.08 to 197.48 um, 21.6 um apart, 1.6 um wide, over the full height).
* Static drop within the macro is held to 3% of each rail, and run
  ``route-17`` reads 1.94% on VDD and 2.07% on VSS at 69.8 mW. Release 1.2
  (run ``route-20``) reads 1.90% on VDD, with the via stacks added under the
  north SRAM row, and 2.07% on VSS. The chip's own drop comes on
  top, so the chip keeps the rest of its budget for the grid above M9.
* 69.8 mW is the total at TT in the ``func`` mode, with activity from a
  gate-level run of the bench's sustained workload (``test=workload``,
  which starts each region on an idle engine, with the sink always
  ready). The SRAMs take
  47.9 mW of it.
* M8 and M9 are used by the macro's grid. Routing above the macro must keep
  to the chip's layers above M9.

Test
----

Full scan with 17 chains: 16 on ``clk`` (``scan_in[15:0]``,
``scan_out[15:0]``) and one on ``pclk`` (``scan_in[16]``, ``scan_out[16]``),
8,033 scan flops in all (8,034 in release 1.2, whose chain 0 has 498
flip-flops). Every chain inverts its data at each stage.
Shift runs both clocks at 10 ns with ``scan_en`` high. The reset
synchronizers are not scanned, so ``rst_n`` and ``presetn`` must be high
during shift.

Spare cells
-----------

The macro holds 1,066 spare cells in 26 islands for metal-only fixes after
tape-out (the specification's spare cell section gives their kinds and
places). Both hand-off netlists carry them as ``spare_NN_KIND_N`` with tie
nets ``spare_NN_tie_N``. Their inputs are tied low, their outputs are open
and the spare flip-flops have their clock tied off, so they add no arc to
the timing views, no sink to the clock and no flop to the scan chains.
Timing tools list the 78 spare ``CLK`` pins as unclocked. A fix keeps
every layer below the routing as it is, which ``make compare-base`` checks
between two routed databases and ``make compare-gds`` between two GDS files.

Release 1.2 uses six spares of island ``spare_00`` (one ``SDFHx1``, two
``OAI21x1``, one ``AOI21x1`` and two ``INVx1``), listed in
``eco/n1_spares.tsv``. The used flip-flop holds STATUS.DONE, is clocked from
the ungated leaf ``clknet_leaf_0_clk_trunk_28988_regs`` and sits in scan
chain 0, so 77 spare ``CLK`` pins stay unclocked.

Estimates
---------

* The SRAM has only a typical Liberty view, so every path through it rests
  on that view behind a 10% derate, and its power on the same view.
* The SPEF of the FF corner is the SS extraction, since the platform's
  extraction rules hold one RC corner.
* The SRAM has no layout in the platform, so it is an empty cell in the GDS.

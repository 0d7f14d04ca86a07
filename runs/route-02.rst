route-02: routed trial with buffered ports and the ECO stage, and a full sign-off run
======================================================================================

The design of commit 3c392de (pending settings captured combinationally at the
first beat) was placed with port buffers, taken through the clock tree of
commit cb10e28 and the routing, ECO, finishing and view scripts of commit
32b477d, at 8 threads, in the main build folder. The routed database then went
through a full ``signoff run signoff/mgu.toml -j 6``. The run decided the
clock tree rework, the pending capture register and the fixes listed below. It
is not a release: its netlist is of an RTL revision that was changed while it
ran.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - hold at FF
     - hold at SS
   * - placement, ideal clocks
     - -8.51 ps
     - -21.2 ps
     -
     -
   * - clock tree, after repair
     - -13.80 ps
     - -182 ps
     - +14.40 ps
     -
   * - global route, after repair
     - -5.87 ps
     - -12.5 ps
     - +10.86 ps
     - +30.71 ps
   * - routed, extracted, before the ECO (flow mode)
     - -7.58 ps
     - -113 ps
     - -0.82 ps
     - +5.31 ps
   * - after the ECO (flow mode)
     - +6.07 ps
     - 0
     - +8.53 ps
     - +21.23 ps

Flow mode leaves ``scan_en`` free, so its worst setup path before the ECO was
``scan_en`` into a clock gate's SE pin, which neither sign-off mode times. The
setup miss at the clock tree was the pending-settings capture: ``src_valid``
arrives 377 ps into the period, passes four hold buffers and then enabled 51
flops (-13.8 ps). The capture is registered since commit 8874131.

Global routing: 0 overflow, 545,328 um. Detailed routing: 0 violations,
400,308 um, 28 minutes. The ECO inserted 2 hold buffers, cloned 2 cells and
rerouted 12 nets in 16 minutes.

Clock at SS from the SPEF of this run (``tests/flow/clock_report.tcl``):
insertion 375.1 ps at ``u_bank_b3``, earliest 269.1 ps, skew 106.0 ps.

Sign-off
--------

::

    PASS  lock, size, placement, design, grid, macros, corners, coverage, bench,
          exceptions, constrained, sdc, gatesim
    PASS  structure, equiv, crossings, electrical, slack (failed only because
          their pending rows still stood)
    PASS  mutants      3 survivors, all in u_lane_b's adders (mgu_fadd)
    FAIL  lvs          1 of 94890 nets open: clk_trunk_06318
    FAIL  routing      the same open, and two Min_Area/M5 markers on the same
                       net at x = 89.916 um
    OPEN  parasitics   35 of 94686 loaded nets have no or partial parasitics
    ERROR power, ir    instance scan_out_buffer\[16\]:A not found
    FAIL  clocks       port_skew/func/SS/clk: 56.3 ps (at most 47.15),
                       u_source_writer.port_beat_q[7] at 337.4 ps, mean 281.1;
                       12 of 299 port registers over (also at TT and FF)
                       slew/func/TT: 67.4 ps (at most 60),
                       u_output_counter.data_q[30]; 7 of 8040 pins over
    FAIL  drc          rule/M4.W.3: 4 markers at (89.75, 33.85) and nearby

Causes and fixes
----------------

* Open trunk net. The routing stage left ``clk_trunk_06318`` whole; the ECO's
  detailed route, asked for 12 other nets, rewired the trunk and dropped a
  26 um M5 segment at x = 89.916 um without a router violation. The ECO stage
  now skips routing when nothing misses and fails when any net outside the
  change has other wires afterwards; the hold margin at global route rises from
  10 to 20 ps, so that fewer repairs are left for the ECO.
* Parasitics, power and IR. Every one of the 35 nets touches one of the scan
  output buffers named ``scan_out_buffer[N]``. The SPEF names them
  ``scan_out_buffer\[N\]`` and the timer does not match that to the netlist.
  The buffers are now named ``scan_out_buffer_N``. This was also the cause of
  the 44 nets of route-01.
* DRC. The four M4.W.3 markers sit on the double-width jogs of the trunk, and
  the deck forbids a width of an even multiple of the minimum. The trunk keeps
  double spacing at the default width.
* Clock port skew and slew. The tree builder balanced every register to one
  clock gate that placement had left 120 um from its 43 registers, and hung
  up to seven delay buffers on the ungated tree. The clock tree script now
  moves every gate to the centroid of its registers, clusters the gates more
  coarsely, hangs each SRAM on the ungated net that brings it nearest the mean
  arrival, moves port registers more than 30 ps from the mean to a better net
  of their own tree, and gives the tree's repair a clock slew limit of 55 ps
  at SS.

Estimated at SS on this placement (clock wires on M5), the tree reworked as
above except the port registers gave:

.. list-table::
   :header-rows: 1

   * - tree
     - median
     - latest
     - skew
   * - as routed in route-02
     - 351.5 ps
     - 420.7 ps
     - 103.7 ps
   * - gates moved, coarser gate clusters, SRAMs by arrival
     - 328.6 ps
     - 366.4 ps
     - 81.6 ps

The same tree read 24 ps lower at the median once routed and extracted.

Not checked in this run: the release bars.

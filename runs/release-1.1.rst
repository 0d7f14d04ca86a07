Release 1.1
===========

Release 1.1 of the MGU hard macro is commit 6040193, built and signed off
in run ``route-17``: the commit was cloned into an empty folder with an
empty build folder and an empty HOME, and one ``make signoff`` at 8 threads
built it from synthesis to GDS, wrote the hand-off views with ``make
views``, ran the sign-off command and the project's checks, and ended with
exit status 0 after 12,567 s on 2026-12-25. The RTL is that of release 1.0.
Release 1.1 adds spare cells for metal-only fixes, timing views that carry
the block's derates, a clock trim on the routed tree in the ECO stage, and
a global placement that takes the synthesis buffers out before the
timing-driven placer.

An earlier build of the same work, commit 3b565d3 (run ``route-13``), also
ended in SIGNOFF PASS and was first named release 1.1. It is superseded:
its clock skew at SS was 61.9 ps, over the plan's 60 ps, which release 1.0
met, and its CI took 3,190 s, slower than release 1.0's 1,395 s. Its record
stays in ``route-13.rst``.

Verdict
-------

::

    SIGNOFF PASS mgu: 27 passed; not applicable: lock, frozen, antenna,
          rebuilt, levels, faults, record
    VIEWS PASS FF: 246 ports compared, 11 without timing by design, 0 failed,
          worst optimism 0.12 ps at apb_prdata[31] min
    VIEWS PASS SS: 246 ports compared, 11 without timing by design, 0 failed,
          worst optimism 0.06 ps at apb_prdata[15] min
    checked build/final/mgu.odb: 2057 datapath slots, 8033 flops in 17 chains, 0 failures
    SPARES PASS 1066 cells in 26 islands
    clk at SS: 7966 sinks (8 SRAM), insertion 330.5 ps, earliest 276.8 ps, skew 53.7 ps
    FOURSTATE PASS
    SCAN PASS 17 chains

::

    signoff run signoff/mgu.toml --release -j 12 --out build/signoff/release
          (same build folder, 1,295 s, after make signoff ended)
    SIGNOFF PASS mgu: 28 passed; not applicable: lock, frozen, antenna,
          rebuilt, levels, faults

The record of ``route-17`` gives the stage times, the ECO stage's trim and
router restart, and the spare-cell and base-layer fault runs on this build.

Spare cells
-----------

1,066 spare cells stand in 26 islands of 41, 116.8 um2 in all (0.48% of
the core), locked before global placement. Every island holds 3 ``SDFHx1``,
4 ``AO22x1`` (a 2:1 multiplexer with a spare inverter on its select), 3
``XOR2x1``, 3 ``AOI21x1``, 3 ``OAI21x1``, 5 ``NAND2x1``, 5 ``NOR2x1``, 4
``BUFx2``, 6 ``INVx1``, 4 ``TIELOx1`` (one for each of its rows) and 1
``TIEHIx1``: 78, 104, 78, 78, 78, 130, 130, 104, 156, 104 and 26 in the
block. The specification's spare cell section derives the mix and the
reach. The island centres are in the record of run ``route-13``; the stages up
to the spare cells have not changed since 3b565d3, which differs from the
release commit only in ``flow/global_place.tcl`` and ``flow/eco.tcl``.

* Global placement started at 53.6% of the core with the spares in and
  the synthesis buffers out; the design area (cells and SRAMs) was
  13,603 um2 (56%) after placement and 14,201 um2 (59%) after the tree,
  against 14,176 um2 (59%) in route-08, and sign-off reads 59.1% on the
  final database.
* Every unit register lies within 25 um of an island centre, and within
  50 um in the SRAM pin channels (``tests/flow/check_spares.tcl`` in
  ``make check-final``).
* The spare flip-flops have their clock tied off, so the clock report
  counts 7,966 sinks as in route-08, and timing tools list their 78
  ``CLK`` pins as unclocked.
* Both hand-off netlists carry the 1,066 spares (read below). The abstract
  covers them under its obstructions, and the Liberty views have no arc
  from them, since their outputs are open.
* ``make compare-base`` compares two routed databases below the routing; on
  the final database of route-17 it found no change against itself and
  caught each of five altered copies (``make compare-base-faults``), and
  the spare-cell check failed on a copy with one island taken out (``make
  check-spares-fault``); the record of ``route-17`` gives both outputs.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - route-08 (release 1.0)
     - route-17 (release 1.1)
   * - core clock, setup at SS
     - 943 ps in every mode and corner
     - +5.95 ps in ``func``, +354.7 ps in ``shift``
     - +9.89 ps in ``func``, +371.2 ps in ``shift``
   * - hold
     - met at every corner
     - +3.1 ps at FF, +14.7 ps at TT, +19.3 ps at SS
     - +6.1 ps at FF, +16.3 ps at TT, +28.5 ps at SS
   * - box and Kaiser regions
     - at most 1,500 and 3,500 clocks
     - 1,276 and 3,276
     - 1,276 and 3,276
   * - read-to-write latency
     - at most 44 clocks
     - 34
     - 34
   * - bit-exact results
     - every beat
     - 12 of 12 bench runs, RTL and gate level
     - 12 of 12 bench runs, RTL and gate level
   * - RTL against the final netlist
     - every register
     - rtl and equiv pass, 20 of 8,285 next states by random cycles
     - rtl and equiv pass, 20 of 8,285 next states by random cycles
   * - outline
     - 199.152 x 124.470 um, fixed at RTL freeze
     - 24,788.4 um2, met
     - 24,788.4 um2, met
   * - clock and APB pins
     - at the south-west corner, within 12 um, ``clk`` nearest
     - x 1.116 to 9.756 um on the south edge
     - the same
   * - clock insertion and skew at SS
     - at most 350 and 80 ps (plan: 300 and 60)
     - 337.4 and 59.4 ps
     - 330.5 and 53.7 ps (49.2 ps by the sign-off command)
   * - clock skew at TT and FF
     - (no separate limit)
     - not recorded
     - 49.4 and 49.1 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 56.0 ps
     - 32.2 ps
   * - port registers
     - within 5% of the period of the mean arrival
     - port skew 29.2 ps
     - port skew 29.4 ps
   * - routing
     - no overflow, no violation, signals on M2 to M7
     - 0, 0, 403,175 um
     - 0, 0, 392,226 um
   * - DRC and LVS
     - no class beyond a stock block's
     - pass (0 violations)
     - pass (0 violations)
   * - static IR drop
     - 3% per rail
     - 1.86% at 69.9 mW
     - 1.94% VDD, 2.07% VSS at 69.8 mW
   * - SLVT share
     - at most 32% of cells
     - 2.03%
     - 2.06% (1,812 of 88,143)
   * - datapath registers on their slots
     - every one
     - 2,057 of 2,057
     - 2,057 of 2,057
   * - spare cells
     - 1% to 2% of the cells, every unit within reach
     - none
     - 1,066 in 26 islands (1.24% of 85,874), check passes
   * - timing views
     - no port more than 1 ps optimistic at SS and FF
     - every one of 246 ports optimistic (up to 227.7 ps at SS)
     - worst 0.06 ps at SS, 0.12 ps at FF
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - coverage
     - 90% of lines and branches
     - 100% and 99.9%
     - 100% and 99.9%
   * - four-state outputs and scan shift
     - none unknown, every chain
     - pass, 17 of 17
     - pass, 17 of 17
   * - size
     - about 51,000 cells (corrected to the measured netlist)
     - 85,918 (pending row ``planned_size``)
     - 85,874 (pending row ``planned_size``)

Every figure of route-08 in the review's margin finding (M3) is better in
route-17: setup +9.89 against +5.95 ps, hold at FF +6.1 against +3.1 ps,
clock-pin slew at TT 32.2 against 56.0 ps, insertion 330.5 against
337.4 ps, and the project's skew at SS 53.7 against 59.4 ps, within the
plan's 60 ps. Two figures outside M3 moved the other way, both within their
limits: the port skew at SS is 29.4 ps against 29.2 ps (limit 47.2 ps), and
the static IR drop is 2.07% on VSS at ``hold9531`` and 1.94% on VDD at a
clock leaf buffer, against 1.86% at an SRAM in route-08 (limit 3%); the
worst point moved from the SRAM to standard cells, and its cause was not
traced further.

Views
-----

``make views`` wrote ``build/handoff`` in the same run: the merged GDS (the
SRAM an empty cell, since the platform has no layout for it), the abstract
``mgu.lef``, ``mgu_ss.lib`` and ``mgu_ff.lib``, ``mgu.v`` and
``mgu_physical.v``, ``mgu_ss.spef`` and ``mgu_ff.spef`` (the same
extraction), ``mgu_func.sdc`` and ``mgu_shift.sdc``, ``datapath.tcl`` with
``datapath_slots.tsv``, ``signoff.txt`` with the sign-off report, a README
and a MANIFEST that names commit 6040193 "with local changes to tracked
files": the sign-off command's ``--record`` had written its figures into
``runs/signoff.csv`` of the clone before the packaging, and that file is
committed with this record. The views were copied out of the build folder,
the 15 files checked against the MANIFEST's SHA-256, and each
read once into the tool that uses it:

* OpenROAD, the abstract into a fresh database with the technology LEF only:
  a block of 199.152 x 124.470 um with 259 pins (136 signal inputs, 121
  signal outputs, VDD and VSS), signal pins 137 on M4 and 120 on M5, the
  supply pins on M9, and obstructions on M1 to M8, none on M9.
* OpenROAD, the netlists linked with the technology, cell and SRAM LEFs:
  ``mgu.v`` with 88,151 instances (8 SRAMs, 1,066 spare cells), 86,964
  nets and 257 ports; ``mgu_physical.v`` with 424,368 instances, the same
  SRAMs, spares, nets and ports. The spares by kind match the plan in both.
* OpenSTA, the Liberty views: cell ``mgu`` read from each; each view has
  126 setup, 123 hold and 242 clock-to-output arcs (two for each of 121
  outputs, the shortest with an SDF condition of the functional mode) and
  the min and max clock-tree paths of ``clk`` and ``pclk``.
* OpenSTA, both SDC files with ``mgu.v`` (the flow's own read in ``make
  views``): clocks ``clk`` and ``pclk`` in each, no unconstrained endpoint
  in ``func``.
* KLayout, the GDS: one top cell ``mgu`` of 199.152 x 124.470 um, 8
  instances of ``fakeram7_256x32``, which holds no shapes.

Port comparison
---------------

``make views`` timed every port at SS and at FF twice: in the block, with
the final database, its SPEF and its derates, and around the Liberty view,
both with the hand-off's functional constraints, a BUFx2 driving each input
and the port delays counted from the clock pins. A port fails when the view
gives it more than 1 ps of slack beyond the block. Of the 246 ports, 11
have no timing in either by design (``clk``, ``pclk``, ``scan_en`` and
``apb_pwdata`` bits 15:12 and 31:28, which reach no register); the other
235 compare:

.. list-table::
   :header-rows: 1

   * - corner
     - ports compared
     - failed
     - most optimistic
   * - SS
     - 235 of 246
     - 0
     - 0.06 ps, ``apb_prdata[15]``, shortest clock to output
   * - FF
     - 235 of 246
     - 0
     - 0.12 ps, ``apb_prdata[31]``, shortest clock to output

The same comparison failed at every one of the 246 ports on the release 1.0
views (route-08), which carried no derates: at SS ``rst_n`` setup by
227.7 ps, ``src_valid`` setup by 31.9 ps, ``scan_in[1]`` hold by 27.4 ps and
``apb_pready`` shortest clock to output by 166.1 ps.

Not run or resting on estimates
-------------------------------

* The SRAM has a typical-only Liberty view, used at every corner behind a
  10% derate, and no layout; its timing, power and IR drop are estimates.
* The FF SPEF is the SS extraction, since the platform's rules hold one RC
  corner.
* rtl and equiv compare in ``func`` (scan_en = 0); 20 of 8,285 register
  next states rest on random cycles. Scan rests on the scan shift run.
* The second clock-to-output arc's SDF condition was read only by OpenSTA.
* The spare cells have not been used in a metal-only fix yet; the base-layer
  comparison was run only against altered copies of this database.
* ``TEXELS_PER_CLOCK`` = 4 (review item R7) is not built.
* The sign-off mutant check counts three survivors (22, 97, 109), which only
  the project's own tests see.
* The ECO stage's router stopped once on a pin without an access point
  (DRT-1231) and restarted after routing that pin's net again (the record
  of ``route-16`` gives the trace). The cause is read from coordinates, not
  from the router's source; a later ECO may meet it on another pin, and the
  stage stops for good after four restarts.
* The sign-off ``lock`` check found nothing to compare in the clean clone
  and was reported not applicable there; run alone in the working
  repository at 6040193 (``signoff run signoff/mgu.toml --only lock``) it
  passed, 2 of 2 items.

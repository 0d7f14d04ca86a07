MGU design review
=================

The plan was reviewed before design work. Each finding below has a failing
case, a severity, the fix (or the reason for none) and the test or run that
covers it. Findings R1 to R12 came from the review of the plan. Findings S1 to
S5 came up while the specification was written, and were reviewed the same
way. Findings T1 and T2 came from a second review of the plan, which worked
its cases against the specification and the RTL as built. Findings L1 to L6
came from a review of the routed block of run ``route-06``, M1 to M4
from a review of release 1.0 (run ``route-08``), and N1 to N3 from a review
of release 1.1 (run ``route-17``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Level 5's taps are still in flight when the next region's first beat
       is accepted. A settings copy at that beat gives the old region's 1x1
       texel the new format (SNORM with Kaiser followed by RGB9E5 with box).
     - serious
     - The working set is loaded in the clock in which the previous region's
       last texel is written and the new region's first beat is written,
       before its first read, from the pending set of T1. The datapath takes
       format, kernel and weights from the working set only.
     - bench ``test=settings`` (back-to-back regions changing format, kernel
       and weights at every pair) and ``test=settings_window``
   * - R2
     - A registered ready loses a result beat when the sink drops ready, and
       takes a beat of the next region in the cycle after beat 512.
     - serious
     - A two-entry skid buffer at each stream's pins, with ready taken from a
       flip-flop.
     - bench ``test=handshake`` (two seeds) and ``test=random``
   * - R3
     - WEIGHTS01 and WEIGHTS23 land about 20 clocks apart, so a region can
       start with two old and two new weights. After ``rst_n`` a waiting source
       gets a Kaiser region with zero weights.
     - serious
     - Weights are staged, a CTRL write commits them with CTRL. CTRL.ENABLE
       resets to 0 and ``src_ready`` stays low while it is 0.
     - bench ``test=race`` (a CTRL write in every clock from before its
       setup phase to after its completion, each step judged by what the
       ports show, and a source waiting across a core reset)
   * - R4
     - ``src_last`` on beat 300 either hangs the row scoreboard or shifts
       every later region, without a flag.
     - serious
     - Regions are framed by count. ``src_last`` is checked only, and sets
       STATUS.LAST_EARLY or STATUS.LAST_MISSING.
     - bench ``test=framing`` (early, late and missing, each followed by a
       checked region)
   * - R5
     - Renormalization at 2 clocks an operation with two Newton steps makes
       the read-to-write path 45 clocks, over the limit of 44.
     - serious
     - Seed table holding 1.5 r0 and 0.5 r0^3, exactly one Newton step as one
       product and one sum, 14 clocks, L = 34.
     - bench ``test=workload`` measures L from the ports (34) and fails
       above 44; the table generator's report gives the rsqrt error over
       every float u in [1, 4): 6.2e-5 (2^-13.98) after the step
   * - R6
     - The overlap rows of the cycle table ignored write priority, so the
       estimates were optimistic.
     - minor
     - The serial bounds (1,414 and 3,460 clocks) are the guarantee.
     - bench figures ``box_region_cycles`` and ``kaiser_region_cycles``
   * - R7
     - At P = 4 two 4:1 read ports cannot serve a quad.
     - minor
     - Four read paths, one per bank position. The RTL is built at P = 2 only
       and stops elaboration for other values.
     - open: no P = 4 synthesis or bench run yet
   * - R8
     - The result FIFO was one credit short of the L + 6 credit loop.
     - minor
     - Depth ceil((L + 6) x outputs per clock) = 20 texels.
     - bench ``test=workload`` reads STALLS (0 with ``res_ready`` held high)
   * - R9
     - A synchronous reset behind a closed clock gate never acts, so a valid
       bit keeps a random value through reset.
     - minor
     - Valid bits and control flip-flops sit on the ungated clock.
     - gate-level runs from random starts, four-state run after reset
   * - R10
     - ``res_last`` and ``res_level`` are unknown after reset.
     - minor
     - Forced to 0 while ``res_valid`` is low.
     - bench ``test=core_reset``, four-state run after reset
   * - R11
     - A flow SDC that holds ``scan_en`` leaves shift hold paths through the
       clock gates unrepaired.
     - minor
     - The flow SDC leaves ``scan_en`` free; only the sign-off modes set it.
     - sign-off timing in ``shift`` at FF
   * - R12
     - The SRAM read path used a 5% derate, although the SRAM has only a
       typical view.
     - minor
     - 10% derate on the SRAM instances.
     - placed timing report, SRAM read path
   * - S1
     - In rsqrt, scaling B by 2^(-3k) before the step overflows the 8-bit
       exponent for s below about 2^-85, which filtered SNORM data can reach
       after cancellation.
     - serious
     - The step runs on u in [1, 4), and r is scaled by 2^-k afterwards. The
       result is unchanged wherever the plan's form does not overflow.
     - model self-test, bench ``test=extremes`` (tiny SNORM vectors with
       s near 2^-85, and the sweep regions)
   * - S2
     - The plan's 16 scan ports give the ``pclk`` domain no chain of its own
       beside 16 core chains.
     - minor
     - 17 scan ports, bit 16 for the ``pclk`` chain.
     - floorplan and scan check after stitching
   * - S3
     - sRGB encode by 255 parallel comparisons in each of three channels
       costs several thousand cells.
     - minor
     - A bin table on the exponent and six fraction bits gives a base code
       and at most two thresholds, so two compares remain. The results are
       the same.
     - model self-test (against counting thresholds), bench runs with sRGB
   * - S4
     - The pipeline latency and credit waits are internal, and the bench may
       not look inside the design.
     - minor
     - L is measured from the ports by the level 4 to level 5 interval
       (MGU interface, Throughput and latency). Credit waits are counted in
       the STALLS register.
     - bench ``test=workload``
   * - S5
     - sRGB alpha (c/255) and SNORM (c/127) tables would add eight 256-entry
       tables to the decoders.
     - minor
     - Both quotients are the input byte repeated in binary, so they are
       normalized and rounded without a table. A tie cannot occur.
     - model self-test, bench runs with sRGB and SNORM
   * - T1
     - The plan lets a region take its settings anywhere between the previous
       region's end and its own first read. Region 1's first beat is taken in
       clock 0 and the driver commits set B for region 2 in clock 20. A copy
       at the first read (about clock 32, later when regions run back to
       back) filters all of region 1 with B.
     - serious
     - The committed set is captured in a pending set one clock after a
       region's first beat is taken at the source port, and loads the working
       set at the first read. A later commit applies to the next region. The
       design copied at the first read until this review, and the bench
       showed the fault there (1,197 wrong beats in back-to-back regions).
     - bench ``test=settings_window`` (commits 0, 20 and 40 clocks after the
       first beat and just before the first read, idle and back to back),
       ``test=race``
   * - T2
     - If the end of a region is the write of its last texel, BUSY and
       REGIONS report it finished while level 5's beat waits in the result
       FIFO behind a stalled sink. A driver that then resets the core loses
       that beat.
     - serious
     - A region ends when its level 5 beat is taken at the result port. BUSY
       and REGIONS follow that handshake, and the last write only releases
       the next region's first read. The design already worked this way.
     - bench ``test=stalled_sink`` (sink held for 3,000 clocks at level 4,
       at level 5 and inside level 1, REGIONS and BUSY polled throughout,
       core reset right after REGIONS counts)
   * - L1
     - ``clk``, ``rst_n``, ``pclk``, ``presetn`` and the APB pins lay 66.8 to
       74.9 um east of the south-west corner, beyond the south SRAM pair,
       while the statement of work puts them at the corner where the GPU
       clock spine ends. The floorplan check accepted any point in the west
       half of the south edge.
     - serious
     - The south SRAM row starts a corner column of 10.8 um east of the core
       edge, and the pins take every other free M5 track from the core edge,
       ``clk`` first (1.116 to 9.756 um in run ``route-08``). The floorplan
       check holds them within 12 um of the corner with ``clk`` nearest it,
       and fails on all 85 pins of route-06. The trunk grows from 102 to
       167 um, and the specification derives its insertion budget.
     - ``make check-final`` (floorplan check), ``tests/flow/clock_report.tcl``
       (insertion 337.4 ps, skew 59.4 ps at SS in run ``route-08``)
   * - L2
     - The tree stage of route-06 left 7,932 hold buffers (its log said
       6,999) and global routing 3,530 more, about 12% of the cells, with one
       hold margin for every endpoint: 4,018 on scan shift paths between
       flops on different clock leaves, 2,904 on SRAM pins behind an extra
       30 ps of hold uncertainty, 495 functional, 483 at input ports.
     - moderate
     - Chains are stitched again after the tree by clock leaf, leaves in
       falling arrival. Routing moved 99% of hold-critical slacks by at most
       4 ps and always gave the SRAM pins slack, so the margins are 10 ps at
       the tree and at global route, and the SRAM pins keep the constraints'
       uncertainty. Run ``route-08``: 3,571 hold buffers in the
       database (11,462 in route-06), hold +3.1 ps at FF (+10.4 in route-06).
     - run ``route-08`` (sign-off slack, ``make scan-shift``)
   * - L3
     - Skew rose from 57.4 ps (route-05) to 72.3 ps (route-06) with the same
       tree scripts. The tree builder put one more delay buffer of about
       17 ps on the ungated tree, and a regrouping of the clock gates made
       decode stage 2 the earliest sink.
     - moderate
     - After the tree, each clock gate and each leaf buffer driving only
       registers moves to a nearby net of the ungated tree whose arrival
       brings its registers nearest the mean (estimated 72.3 to 62.8 ps on
       route-06's placement). Run ``route-08``: skew 59.4 ps.
     - ``tests/flow/clock_report.tcl``
   * - L4
     - Mutants 22 (far-path flush at an exponent of exactly 1), 97 (lane B's
       stage valid stuck at 1) and 109 (lane A's half tag reset lost)
       survived on an argument, not a test.
     - minor
     - Checkers bound into the RTL (clock-gate enables against valid data,
       control registers at reset values) and adder vectors at exponents 0
       to 2 see all three on patched RTL. The sign-off mutant check cannot
       run them, because its bench may not name RTL internals, so it still
       counts them as survivors.
     - ``make bench-checks``, ``make unit-lane`` (both in CI)
   * - L5
     - CI took 1,661 to 1,740 s on a clean clone, over the 20-minute aim, and
       did not install Icarus Verilog, which the four-state run needs.
     - minor
     - CI stops the flow after global placement and runs the early sign-off
       check on that database. ``.ci/run`` installs Icarus Verilog when it
       is missing.
     - ``.ci/run`` (a clean clone of a665308 with an empty HOME passed in 1,395 s, still over the aim: global placement takes 18 minutes). With the spare cells CI rose to 3,190 s; the placer's first timing step took the 6,770 synthesis buffers out one by one (run ``place-04``). Global placement now takes them out in one pass first, and a clean clone of be9a854 passed in 1,081 s (run ``place-05``).
   * - L6
     - The locked ``cells`` setting of 102,000 is a ceiling at twice the
       estimate, not the plan, and the specification gave no derivation of
       the lanes' and renormalization's excess over it.
     - minor
     - The specification's planned size carries the per-unit table and the
       operators behind the difference, counted in run ``size-01``. The
       pending row says so.
     - run ``size-01``
   * - M1
     - The block had no spare cells. Any logic fix after tape-out, even one
       gate, needed new base layers.
     - serious
     - 26 islands of 41 spare cells (1,066 cells, 1.24% of the netlist)
       stand on a grid over the core, locked before global placement, with
       inputs tied low and outputs open. Every unit register lies within
       25 um of an island (50 um in the SRAM pin channels), the reach that a
       75 ps fix budget allows at SS. The specification's spare cell section
       derives kinds, counts and reach.
     - ``make check-final`` (``tests/flow/check_spares.tcl``), seen to fail
       with one island removed (``make check-spares-fault``); base layers by
       ``make compare-base``, seen to fail on five altered copies
       (``make compare-base-faults``); run ``route-13``
   * - M2
     - The Liberty views left out the block's derates. At SS on the route-08
       database they gave the chip more slack than the block has at all 246
       timed ports: ``rst_n`` setup by 227.7 ps, ``src_valid`` setup by
       31.9 ps, ``scan_in[1]`` hold by 27.4 ps, and ``apb_pready`` shortest
       clock-to-output by 166.1 ps, since the one arc per output served as
       the minimum too.
     - serious
     - Each arc of the nominal model is moved by the measured difference
       between the model's slack and the block's own derated slack at that
       corner, and each output gets a shortest-path arc. The integration
       notes give the method and no longer advise a derate at the chip.
     - ``make views`` compares every port at SS and FF and fails above
       1 ps; it failed on the release 1.0 views at both corners; run
       ``route-13``
   * - M3
     - The margins were thin in route-08: hold +3.1 ps at FF, clock-pin
       slew 56.0 of 60 ps at TT, insertion 337.4 of 350 ps and setup
       +5.95 ps at SS. The first run with spare cells (``route-09``) missed
       hold at FF by 0.88 ps on a scan input path and stood at +1.99 ps of
       setup on global routes. The next (``route-10``) missed the clock-pin
       slew at TT (72.6 ps) and had 343.9 ps of insertion and 66.9 ps of
       skew.
     - serious
     - Four causes were found. Setup repair ran with ``scan_en`` free, and
       the SE tree took 2,860 of the route stage's repair endpoints, so
       setup is now repaired in the functional mode. Sign-off reads hold on
       the scan input paths 2.6 to 4.1 ps below the routed estimate, so the
       ECO stage mends hold up to 8 ps and setup up to 6 ps. The port
       register step put 55 registers on one leaf, so a net now takes them
       only up to 24 loads. The rebalancing moved a branch near the trunk's
       root past the estimated mean, where extraction left it latest, so no
       branch crosses the mean by more than 5 ps.
     - run ``route-17`` (release 1.1, commit 6040193): setup +9.89 ps at
       SS, hold +6.1 ps at FF, clock-pin slew 32.2 ps at TT, insertion
       330.5 ps and skew 53.7 ps at SS, each better than in route-08. The
       skew is within the plan's 60 ps because the ECO stage trims the
       routed tree on its own extraction by SLVT-to-LVT swaps of tree
       buffers that move no pin (58.0 to 53.7 ps with one swap). Run
       ``route-13`` (3b565d3), without the trim, reached 61.9 ps.
   * - M4
     - The worst setup path at SS (+5.95 ps in route-08) runs from
       ``u_renorm.u_scale_z.s2_product`` to ``u_encode.s1_srgb_code`` through
       the sRGB encode table of the blue channel: a predecoded exponent
       selects a 16-row block (the AND2 of fanout 8), and an OR5, OR5, OR4,
       OR5 chain forms the first-threshold flag before the compare and the
       carry into code bit 6. 22 endpoints lie within 20 ps of it: 11 sRGB
       code bits, 9 lane multiplier first stages fed by the weight's sign
       bit, and 2 decode registers. In route-13 the worst path is a read of
       the level buffers into decode stage 1 (+9.81 ps).
     - minor
     - None in this release, since the RTL is frozen. A speed-grade job can
       register the table entry and the low magnitude bits in encode stage 1
       and compare in stage 2, or move the table's OR tree, compare and
       carry to SLVT.
     - run ``route-08`` record
   * - N1
     - BUSY is 1 while any region lies between its first written beat and
       its level 5 beat taken at the result port, and the next region's
       beats are written once level 5's reads of buffer A are issued. With
       two box regions streamed back to back, STATUS polled between them
       never shows BUSY low, so STATUS alone never shows that a region
       ended.
     - moderate
     - STATUS bit 10, DONE, set by the event that counts REGIONS, cleared by
       a write of 1, reset by ``rst_n``, set winning over clear. The RTL is
       frozen, so the change is a patch of the register file made after the
       freeze, and release 1.2 carries it into the release 1.1 layout in
       metal by six spare cells of island ``spare_00``, one of them the
       DONE flip-flop, which joins scan chain 0.
     - bench case ``done`` (fails on the release 1.1 RTL), its mutants
       ``done_stuck`` and ``clear_lost`` (``make n1-mutants``), sign-off
       ``equiv`` and ``frozen`` of the ECO
   * - N2
     - The worst static drop moved from an SRAM (1.86%, route-08) to
       standard cells in route-17: ``hold9531`` at (47.6, 38.3) um, 2.07%
       on VSS, and the clock leaf buffer ``clkbuf_leaf_23`` at
       (25.4, 80.2) um, 1.94% on VDD.
     - minor
     - The two points have different causes. The VSS point lies in the pin
       channel between SRAMs A2 and B2, whose rails are 3.9 um stubs fed by
       the channel's one M5 pair, where the tree put four large clock
       buffers (0.109 mW on the rail pair against 0.014 mW in route-13).
       That is local density, and the grid stays as it is. The VDD point
       lies on the last rail under the north SRAM row, which the seven M5
       straps west of x = 47 um did not reach, because a stack there would
       come 5 nm into the SRAM halo. That rail was fed at two points only,
       a flaw of the grid. Release 1.2 adds the seven stacks in metal.
     - sign-off ``ir`` of runs ``eco-02`` and ``route-20`` (release 1.2):
       VDD 1.90% (1.94% in route-17), VSS 2.07%; the trace in the
       ``eco-02`` and release 1.2 records
   * - N3
     - The integration notes gave 2.7 ps for the error of the shortest
       clock-to-output arcs with ideal clock edges, from a development
       database.
     - minor
     - Measured with ``make ideal-edge`` (``tests/flow/ideal_edge.tcl``),
       the view against the block, both with ideal edges at ``clk`` and
       ``pclk``: 2.50 ps at SS (``apb_prdata[15]``) and 1.00 ps at FF
       (``apb_prdata[31]``), equal in route-17, ``eco-02`` and ``route-20``. The
       integration notes give these figures.
     - ``make ideal-edge``, run in ``make signoff``

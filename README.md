# Sumatra-MGU

The MGU is the mipmap generation unit of one GPU copy engine. It takes a 32x32
region of source texels in one of four 32-bit formats (RGB9E5, R11G11B10F,
RGBA8 sRGB, RGBA8 SNORM normal maps) on a 64-bit valid/ready stream, builds
levels 1 to 5 with a 2x2 box or a 4x4 separable Kaiser kernel, renormalizes
normal maps, and returns every level on a second stream, bit-exact against
its reference model. It is hardened on ASAP7 as one flat macro with eight
256x32 SRAMs, for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

<img src="runs/route-13/layout.png" alt="Routed MGU" width="480">

Routed layout of run route-13: SRAMs (dark) in two rows at the west edge,
the south row one corner column east of the clock and APB pins, the
datapath columns of the four lanes (black) in the middle, the 26 spare-cell
islands (lime), and registers coloured by unit (lanes red, green, blue and
purple, decode orange, renormalization brown, encode pink, level buffers
cyan); logic gates are grey.

Release 1.1 is commit 3b565d3, signed off in run route-13: one
`make signoff` from a clean clone of that commit, with an empty build
folder, built the block and its hand-off views, the sign-off command
reported SIGNOFF PASS (27 checks passed, none open), and the project's own
checks passed (floorplan with the corner window and slots, spare cells,
clock report, four-state run, scan shift).
`signoff run signoff/mgu.toml --release` on the same build folder also
reported SIGNOFF PASS (28 checks passed, 3,714 s at 4 jobs). It adds 1,066 spare
cells in 26 islands for metal-only fixes, and Liberty views that carry the
block's derates, with no port more than 0.06 ps optimistic at SS or FF. The
RTL is that of release 1.0. The record is `runs/release-1.1.rst`.

Main has moved on from release 1.1 in two flow changes, neither of which
changes the RTL, and is not yet released, since no clean-clone run of it has
ended: the ECO stage trims the routed clock tree by swapping tree buffers
from SLVT to LVT, which on route-13's routed database took the skew at SS
from 61.9 to 54.8 ps with SIGNOFF PASS (run route-14), and global placement
takes the synthesis buffers out before the timing-driven placer, which
brings the stage from 2,074 s to under 500 s and CI to 1,081 s (runs
place-04 and place-05). Run route-16, the first build of both from a
clean clone, routed with no violation and then stopped in the ECO stage
(see Status).

Release 1.0 stays released: commit d244843, signed off in run route-08: one
`make signoff` from a clean clone of that commit built the block and its
hand-off views, the sign-off command reported SIGNOFF PASS (27 checks
passed, none open), and the project's own checks passed (floorplan with the
corner window and slots, clock report, four-state run, scan shift).
`signoff run signoff/mgu.toml --release` on the same build folder also
reported SIGNOFF PASS (28 checks passed, 1,940 s). The record is
`runs/release-1.0.rst`. The limits of what was shown are listed under
Status.

## Targets and results

A run name refers to the run table in `runs/runs.rst`. Run route-13 is
commit 3b565d3 built from synthesis to GDS, the hand-off views and
sign-off by one `make signoff` from a clean clone, in 13,295 s at 8
threads; run route-08 is the same for release 1.0 (d244843, 6,070 s).
Where a figure of route-13 differs from route-08, the latter follows in
brackets.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, setup | 943 ps, met in every mode and corner | +9.81 ps at SS in `func` (+5.95); shift +341.1 ps | route-13 (sign-off) |
| hold | met at every corner | +8.3 ps at FF (+3.1), +13.2 ps at TT, +12.9 ps at SS | route-13 (sign-off) |
| trial target at placement | WNS no worse than -47 ps | -1.93 ps (+3.49) | route-13 placement |
| box region | at most 1,500 clocks | 1,276 | route-13 (sign-off bench, `test=workload`) |
| Kaiser region | at most 3,500 clocks | 3,276 | route-13 (sign-off bench, `test=workload`) |
| read-to-write latency | at most 44 clocks | 34 | route-13 (sign-off bench, `test=workload`) |
| bit-exact results | every beat | 12 of 12 bench runs pass, RTL and gate level | route-13 (sign-off) |
| RTL against the final netlist | every register | rtl and equiv pass (20 of 8,285 register next states by random cycles) | route-13 (sign-off) |
| size | about 51,000 cells, corrected to the measured netlist | 85,874 cells after synthesis (pending row `planned_size`) | route-13 |
| outline | 199.152 x 124.470 um, fixed at RTL freeze | 24,788.4 um2; 56.1% at global placement with the spare cells | route-13 (sign-off goal) |
| clock and APB pins | south-west corner | within 12 um of the corner, `clk` nearest (x 1.116 to 9.756 um) | route-13, `make check-final` |
| clock insertion at SS | at most 350 ps (plan: 300) | 335.9 ps (337.4) | route-13, `tests/flow/clock_report.tcl` |
| clock skew at SS | at most 80 ps (plan: 60) | 61.9 ps (59.4), over the plan; 54.8 ps after the ECO stage's trim on the same routed database (route-14) | route-13, route-14, `tests/flow/clock_report.tcl` |
| clock-pin slew at TT | at most 60 ps | 37.1 ps (56.0) | route-13 (sign-off) |
| port registers at every corner | within 5% of the period of the mean arrival | met (port skew 34.0 ps at SS, 29.2 in route-08) | route-13 (sign-off) |
| routing | no overflow, no violation, signals on M2 to M7 | 0 overflow, 0 violations, 404,189 um | route-13 |
| DRC and LVS | no class beyond a stock block's | pass | route-13 (sign-off) |
| static IR drop | 3% per rail, 3 mW for each SRAM | 1.86% VDD, 1.72% VSS at 69.7 mW | route-13 (sign-off) |
| SLVT share | at most 32% of cells | 2.21% (1,968 of 89,246 cells) | route-13, `make check-final` |
| datapath registers on their slots | every one after routing | 2,057 of 2,057 | route-13, `make check-final` |
| spare cells | 1% to 2% of the cells, every unit within the stated reach, locked, tied, open | 1,066 in 26 islands (1.24%), 116.8 um2; every unit register within 25 um (50 um in SRAM channels) | route-13, `make check-final`; fails with an island removed (`make check-spares-fault`) |
| base layers of two routed databases | any change below the routing found | same on itself, 5 of 5 altered copies caught | route-13, `make compare-base-faults` |
| timing views against the block | no port more than 1 ps optimistic at SS and FF | worst 0.04 ps at SS, 0.06 ps at FF over 235 timed ports | route-13, `make views` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 in control (survivors below) | route-13 (sign-off) |
| coverage | 90% of lines and branches | 100% of lines, 99.9% of branches | route-13 (sign-off), and in CI |
| four-state outputs after reset | none unknown | none unknown | route-13, `make fourstate` |
| scan shift | every chain | 17 of 17 chains shift a random pattern on the final netlist | route-13, `make scan-shift` |
| hand-off views | GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC per mode | built and read back once | route-13, `make views` (`runs/release-1.1.rst`) |

## Status

RTL freeze is declared at commit 8874131. The outline is fixed from then on:
a die of 199.152 x 124.470 um (24,789 um2, also a goal of the locked limits)
and a core of 196.992 x 122.310 um (24,094 um2), 1.6 times as wide as tall,
from 53.9% starting utilization of the frozen netlist (85,906 cells). An RTL
change needs a reason from a report, a review or a failing test, written in
its commit and run record. Three followed, each with its report: 999b534
and e440097 stop holding renormalization register bits whose next state is
a constant (the rtl check of routes 04 and 05), and dd3f77b builds the
REGIONS and STALLS increments apart from their enables (placement timing of
route-05). No RTL changed after dd3f77b.

Closed: the specification, the reference model, the complete RTL at full
size (`TEXELS_PER_CLOCK` = 2), the testbench and both throughput goals, the
constraints by mode, scan and clock gating, the flow to GDS, the hand-off
views in `build/handoff` (`make views`), the integration notes, and the
project's own checks. Findings L1 to L6 of the design review of route-06
are closed as listed there. Of the findings M1 to M4 from the review of
release 1.0: M1 is closed by the spare cells (1,066 in 26 islands, their
check and the base-layer comparison); M2 by views that carry the derates,
compared at every port in `make views`; M3 by route-13, which is better
than route-08 in setup (+9.81 against +5.95 ps), hold at FF (+8.3 against
+3.1 ps), clock-pin slew at TT (37.1 against 56.0 ps) and insertion (335.9
against 337.4 ps); M4 by the route-08 record, which names the encode
stage's operation behind the worst path. The design review lists each
with its test or run.

Open:

* The clock skew at SS of release 1.1 is 61.9 ps in route-13, against
  59.4 ps in route-08: within the specification's 80 ps, but over the plan's
  60 ps, which release 1.0 met. The earliest registers hung below two clock
  gates whose whole trees extraction left early, so the tree stage's
  estimate with clock wires on M5 errs by branch, not by leaf. Main now
  trims the routed tree in the ECO stage on its own extraction, with
  SLVT-to-LVT swaps of tree buffers that move no pin (the specification's
  clocking section). On route-13's routed database eight swaps gave 54.8 ps
  at SS, 51.4 ps at TT and 52.2 ps at FF, with port skew 27.5 ps (34.0) and
  setup and hold unchanged (route-14, SIGNOFF PASS). It is not released
  until a clean-clone run of main ends.
* Main has no signed-off build. Run route-16, a clean clone of be9a854,
  routed with 0 violations (392,196 um) at a routed estimate of +9.89 ps
  of setup and +2.79 ps of hold, and the trim took its skew at SS from
  58.0 to 53.7 ps; the ECO stage's router then stopped twice on
  `u_level_buffers.g_position[3].b_write_data_q[17]/SE` with no access
  point (DRT-1231). The pin's net kept its wires and no cell near it
  changed, and the stage stopped there with the trim turned off too; the
  cause is not known (`runs/route-16.rst`).
* The clock meets the limits but not the plan's insertion target: 335.9 ps
  against 300 ps (limit 350), because the trunk from the corner pin is
  167.6 um long (the specification's clocking section gives the budget).
* CI of release 1.1 was slower, not faster: a clean clone of 3b565d3 with
  an empty HOME passed in 3,190 s (and 2,779 s on the CI machine), against
  1,395 s for a665308 (20-minute aim). The cause is found: the timing-driven
  placer's first timing step rebuilt the buffer trees of every driver and
  took the 6,770 synthesis buffers out one by one, 1,650 of the stage's
  2,074 s on one thread (run place-04). Main takes them out in one pass
  before the placer; a clean clone of be9a854 with an empty HOME passed
  `.ci/run` in 1,081 s on this machine, beside two flow runs, with global
  placement at 7.6 minutes. The CI machine's time for it is not known yet.
* `TEXELS_PER_CLOCK` = 4 is not implemented (review item R7); the RTL stops
  elaboration for any value but 2.
* The planned size is the measured netlist (85,874 cells against about
  51,000 planned), derived per unit and operator in the specification's
  section on the planned size; the pending row `planned_size` stays open.
  It is a project row, so the sign-off command's release bars do not hold
  it.
* A metal-only fix with the spare cells has not been made yet. It is the
  next job; `make compare-base` will show that it left the base layers as
  they were.
* A full build took 13,295 s in route-13, against 6,070 s in route-08:
  global placement 35 minutes, detailed routing 47 and the ECO stage's
  second routing 30. Global placement's share is explained (place-04) and
  removed in main; the stage times of route-08 were not kept, so the rest
  is not compared.

Open items of the sign-off stand in `signoff/pending`.

Weaknesses known and not tested from the ports:

* The rtl check proves the next state of all but 20 of 8,285 registers;
  those 20 rest on 64 random runs of 20,000 cycles (route-13). rtl and equiv
  compare with scan_en = 0; scan rests on the scan shift run.
* The sign-off mutant check still counts mutants 22 (far-path flush at an
  exponent of exactly 1), 97 (lane B's stage valid stuck at 1) and 109 (lane
  A's half tag reset lost) as survivors, because its bench sees only the
  ports and none of them can change a result beat. The project's own tests
  see all three on patched RTL: the adder unit test at exponents 0 to 2
  (`make unit-lane`) and checkers bound into the RTL (`make bench-checks`).
* The pending settings hold one region. That is safe because the next
  region's first beat cannot be accepted before the running region's first
  read, a margin of about 470 clocks with the present latency. Nothing in the
  RTL checks it.
* The box kernel's pair clear in the lanes reads the live kernel setting.
  It is right because the settings change only while the lanes are idle
  before a region's first read.
* The REGIONS and STALLS counters increment through a ripple of eight OR5
  gates (the netlist of route-05), the register file's slowest logic.
* Timing paths through the SRAMs rest on their typical-only Liberty view
  behind a 10% derate, and the FF SPEF is the SS extraction (one RC corner
  in the platform's rules), so those figures are estimates.
* The Liberty views carry the block's derates, fitted to its own slack at
  every port with a BUFx2 driving each input. With ideal edges at the pins
  the shortest clock-to-output delays read a few ps long at SS; the 2.7 ps
  given in the integration notes was measured on a development database
  while the method was built, not on route-13.
* Each output's second, shortest clock-to-output arc carries an SDF
  condition of the functional mode so that OpenSTA keeps it apart from the
  longest. Only OpenSTA has read it; another timer may merge or drop it.
* The spare flip-flops have their clocks tied off, so timing tools list 78
  unclocked `CLK` pins. A fix that uses one hangs it on a leaf of its
  domain (the specification's spare cell section).
* The tree stage estimates clock arrival with wires on M5, and extraction
  moves short branches near the trunk less than long ones, so a register
  placed by estimate within 30 ps of the mean can read 34 ps from it after
  routing (route-13) and a branch can change rank (route-10).

## Tools

`signoff` (the project's sign-off command) is required, with Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 with mpmath (table generation only), GNU make, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Use

    make synth           # Yosys, cells per unit in build/synth/units.rpt
    make global          # floorplan, scan swap, datapath columns, global placement, scan chains
    make place           # repair and detailed placement
    make check           # floorplan, scan and SLVT targets on the global placement
    make cts route eco   # clock tree, routing, ECO on the routed database
    make finish views    # netlist, SPEF, GDS; hand-off views in build/handoff
    make check-final     # floorplan, spare-cell check and clock report on the final database
    make check-spares-fault   # the spare-cell check on a copy with one island removed: must fail
    make compare-base BASE_DB=A NEW_DB=B   # fails when anything below the routing differs
    make compare-base-faults BASE_DB=A     # the comparison on five altered copies: each must be caught
    make fourstate       # four-state run: no output unknown after reset
    make scan-shift      # shift a pattern through all 17 chains of the placed netlist
    make bench-checks    # bench runs with checkers bound into the RTL
    make unit-lane       # unit tests of the lane multipliers, adder and lane
    make signoff         # everything to GDS, the sign-off command and the project's checks
    python3 runs/excerpts.py RUN   # layout picture and report excerpts of a run into runs/RUN
    python3 runs/size_by_operator.py   # cells per operator instance into build/size
    make ci              # the test command that CI runs

`make ci` runs `signoff run signoff/mgu.toml --only lock,design,bench,coverage,mutants`,
the four-state run, the bench with bound checkers and the lane unit tests
while the flow runs through global placement with the scan chains stitched,
then `signoff run --early` on that database, the floorplan check and the
spare-cell check. A clean clone of commit be9a854 with an empty HOME passed
in 1,081 s (18 minutes) beside two flow runs at 8 threads, within the
20-minute aim: synthesis 6 minutes, the stages to the spare cells 2, global
placement 7.6, while the sign-off checks, the four-state run, the checkers
and the unit tests ran beside them. For release 1.1 (3b565d3) it took
3,190 s; Status gives the cause.
`build/` may be a link to a folder outside the repository.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | Verilog, one module per file; `mgu_*_table.v` are generated by `model/gen_tables.py` |
| `model/` | reference model, table and test-case generators |
| `tb/` | top-level testbench, checkers bound into the RTL, local simulation models |
| `tests/` | test regions (`tests/cases`, generated by `model/gen_cases.py`), unit tests, flow checks |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the hand-off packaging |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, sign-off figures, layout pictures and report excerpts |

# Sumatra-MGU

The MGU is the mipmap generation unit of one GPU copy engine. It takes a 32x32
region of source texels in one of four 32-bit formats (RGB9E5, R11G11B10F,
RGBA8 sRGB, RGBA8 SNORM normal maps) on a 64-bit valid/ready stream, builds
levels 1 to 5 with a 2x2 box or a 4x4 separable Kaiser kernel, renormalizes
normal maps, and returns every level on a second stream, bit-exact against
its reference model. It is hardened on ASAP7 as one flat macro with eight
256x32 SRAMs, for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

<img src="runs/route-20/layout.png" alt="Routed MGU" width="480">

Routed layout of release 1.2 (run route-20): SRAMs (dark) in two rows at the west edge,
the south row one corner column east of the clock and APB pins, the
datapath columns of the four lanes (black) in the middle, the 26 spare-cell
islands (lime), and registers coloured by unit (lanes red, green, blue and
purple, decode orange, renormalization brown, encode pink, level buffers
cyan); logic gates are grey.

Release 1.2 is commit f41f8a3, signed off in run route-20: one
`make signoff` from a clean clone of that commit, with an empty build
folder and an empty HOME, rebuilt release 1.1 from synthesis with the
released definition file (same sha256), carried the metal-only change of
release 1.2 into that database, and signed off both: SIGNOFF PASS for
release 1.1 (`signoff/mgu.toml`, 27 checks passed) and for release 1.2
(`signoff/mgu_n1.toml`, 28 checks passed, frozen and equiv among them), and
the project's own checks passed (floorplan with keep-outs and supply pins,
spare cells with the ECO's list, base-layer and GDS comparisons against
release 1.1, clock report, four-state runs, scan shift, N1 mutants).
`signoff run --release` on the same build folder also reported SIGNOFF
PASS for both (29 checks passed for `signoff/mgu_n1.toml`, 28 for
`signoff/mgu.toml`). Release 1.2 adds STATUS.DONE (bit 10), which shows that at
least one region has ended since it was last cleared, where BUSY does not
fall between regions that the source streams back to back (finding N1 of
the design review; software then reads REGIONS for the count), and seven
VDD via stacks under the north SRAM row (finding N2). `make` builds release
1.1 from the frozen sources, checks its definition file against the
released checksum, applies the RTL and bench patches in `eco/` to a copy of
the sources, and wires six spare cells of island `spare_00` on the release
1.1 database (`eco/n1.tcl`). No cell is added, removed, moved or resized,
and only M1 to M6 and V1 to V5 change. The record is
`runs/release-1.2.rst`.

Release 1.1 stays released: commit 6040193, signed off in run route-17: one
`make signoff` from a clean clone of that commit, with an empty build
folder and an empty HOME, built the block and its hand-off views, the
sign-off command reported SIGNOFF PASS (27 checks passed, none open), and
the project's own checks passed (floorplan with the corner window and
slots, spare cells, clock report, four-state run, scan shift).
`signoff run signoff/mgu.toml --release` on the same build folder also
reported SIGNOFF PASS (28 checks passed, 1,295 s at 12 jobs). It adds 1,066 spare cells in 26 islands for
metal-only fixes, Liberty views that carry the block's derates (no port
more than 0.12 ps optimistic at SS or FF), a clock trim on the routed tree
(skew at SS 53.7 ps), and a global placement that takes the synthesis
buffers out first. The RTL is that of release 1.0. The record is
`runs/release-1.1.rst`. An earlier build, commit 3b565d3 (run route-13),
also passed sign-off and was first named release 1.1; it is superseded,
since its skew at SS (61.9 ps) was over the plan's 60 ps and its CI took
3,190 s.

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

A run name refers to the run table in `runs/runs.rst`. Run route-17 is
commit 6040193 built from synthesis to GDS, the hand-off views and
sign-off by one `make signoff` from a clean clone, in 12,567 s at 8
threads; run route-08 is the same for release 1.0 (d244843, 6,070 s).
Where a figure of route-17 differs from route-08, the latter follows in
brackets.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, setup | 943 ps, met in every mode and corner | +9.89 ps at SS in `func` (+5.95); shift +371.2 ps | route-17 (sign-off) |
| hold | met at every corner | +6.1 ps at FF (+3.1), +16.3 ps at TT, +28.5 ps at SS | route-17 (sign-off) |
| trial target at placement | WNS no worse than -47 ps | -1.57 ps (+3.49) | route-17 placement |
| box region | at most 1,500 clocks | 1,276 | route-17 (sign-off bench, `test=workload`) |
| Kaiser region | at most 3,500 clocks | 3,276 | route-17 (sign-off bench, `test=workload`) |
| read-to-write latency | at most 44 clocks | 34 | route-17 (sign-off bench, `test=workload`) |
| bit-exact results | every beat | 12 of 12 bench runs pass, RTL and gate level | route-17 (sign-off) |
| RTL against the final netlist | every register | rtl and equiv pass (20 of 8,285 register next states by random cycles) | route-17 (sign-off) |
| size | about 51,000 cells, corrected to the measured netlist | 85,874 cells after synthesis (pending row `planned_size`) | route-17 |
| outline | 199.152 x 124.470 um, fixed at RTL freeze | 24,788.4 um2; 53.6% at global placement with the spare cells | route-17 (sign-off goal) |
| clock and APB pins | south-west corner | within 12 um of the corner, `clk` nearest (x 1.116 to 9.756 um) | route-17, `make check-final` |
| clock insertion at SS | at most 350 ps (plan: 300) | 330.5 ps (337.4) | route-17, `tests/flow/clock_report.tcl` |
| clock skew at SS | at most 80 ps (plan: 60) | 53.7 ps (59.4); 49.4 ps at TT, 49.1 ps at FF | route-17, `tests/flow/clock_report.tcl` |
| clock-pin slew at TT | at most 60 ps | 32.2 ps (56.0) | route-17 (sign-off) |
| port registers at every corner | within 5% of the period of the mean arrival | met (port skew 29.4 ps at SS, 29.2 in route-08) | route-17 (sign-off) |
| routing | no overflow, no violation, signals on M2 to M7 | 0 overflow, 0 violations, 392,226 um | route-17 |
| DRC and LVS | no class beyond a stock block's | pass | route-17 (sign-off) |
| static IR drop | 3% per rail, 3 mW for each SRAM | 1.94% VDD, 2.07% VSS at 69.8 mW (1.86% at 69.9 mW) | route-17 (sign-off) |
| SLVT share | at most 32% of cells | 2.06% (1,812 of 88,143 cells) | route-17, `make check-final` |
| datapath registers on their slots | every one after routing | 2,057 of 2,057 | route-17, `make check-final` |
| spare cells | 1% to 2% of the cells, every unit within the stated reach, locked, tied, open | 1,066 in 26 islands (1.24%), 116.8 um2; every unit register within 25 um (50 um in SRAM channels) | route-17, `make check-final`; fails with an island removed (`make check-spares-fault`) |
| base layers of two routed databases | any change below the routing found | same on itself, 5 of 5 altered copies caught | route-17, `make compare-base-faults` |
| timing views against the block | no port more than 1 ps optimistic at SS and FF | worst 0.06 ps at SS, 0.12 ps at FF over 235 timed ports | route-17, `make views` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 in control (survivors below) | route-17 (sign-off) |
| coverage | 90% of lines and branches | 100% of lines, 99.9% of branches | route-17 (sign-off), and in CI |
| four-state outputs after reset | none unknown | none unknown | route-17, `make fourstate` |
| scan shift | every chain | 17 of 17 chains shift a random pattern on the final netlist | route-17, `make scan-shift` |
| hand-off views | GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC per mode | built and read back once | route-17, `make views` (`runs/release-1.1.rst`) |

### Release 1.2 (run route-20)

Every target of release 1.1 stays met. Figures that the ECO changed, or
that release 1.2 adds:

| target | specification | measured | run |
| --- | --- | --- | --- |
| metal-only change | no cell added, removed, moved or resized; base layers, pins and outline as in release 1.1 | 0, 0, 0, 0; frozen check 3 of 3; `BASE SAME` | route-20 (sign-off `frozen`, `make compare-base`) |
| masks | every layer below M1 unchanged | `GDS METAL ONLY`: M1 to M6 and V1 to V5 changed | route-20, `make compare-gds` |
| netlist against the new RTL | equivalent | equiv 6 of 6, rtl 7 of 7 (20 of 25,052 points by random cycles) | route-20 (sign-off) |
| N1 bench case | fails on release 1.1, passes on release 1.2, RTL and gate level | as required; mutants `done_stuck`, `clear_lost` and the release 1.1 RTL caught | route-20 (sign-off bench and gatesim, `make n1-mutants`) |
| setup at SS | met | +9.89 ps (as route-17) | route-20 (sign-off) |
| hold | met | +5.1 ps at FF (6.1 in route-17; the input budget's reference register moved, see the record), +16.3 ps at TT, +28.5 ps at SS | route-20 (sign-off) |
| clock insertion, skew at SS | at most 350 ps, 60 ps | 330.4 ps, 53.6 ps over 7,967 sinks | route-20, `tests/flow/clock_report.tcl` |
| static IR drop | 3% per rail | 1.90% VDD (1.94%), 2.07% VSS | route-20 (sign-off) |
| scan | every chain, DONE scanned | 17 of 17 chains, chain 0 498 flip-flops, 8,034 in all | route-20, `make scan-shift`, floorplan check |
| spare cells | used spares wired, the rest tied | 6 used in `spare_00`, 1,060 tied; fails with the list on release 1.1 | route-20, `check_spares.tcl`, `make check-spares-used-fault` |
| timing views | within 1 ps at SS and FF | 0.06 ps at SS, 0.12 ps at FF; LEF equal to release 1.1's | route-20, `make views` |
| floorplan check from global placement (in CI) | keep-outs, supply pins and grid, routing layers | 453 of 453 rows as the SRAM keep-outs leave them, 174,190 supply pins on their nets, both grids connected; fails on each of four faulty copies | route-20, `make check`, `make check-floorplan-faults` |
| ECO turnaround | | 47 minutes (ECO stage 13, finish 3, views 6, sign-off 17, checks 7; 93 in eco-02 on the earlier machine) from the release 1.1 database to sign-off | route-20 |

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
route-05). No RTL changed after dd3f77b in `rtl/`. Release 1.2's change of
the register file (finding N1) is the patch `eco/n1_rtl.patch`, applied to
a copy, so that `make` still rebuilds release 1.1.

Closed: the specification, the reference model, the complete RTL at full
size (`TEXELS_PER_CLOCK` = 2), the testbench and both throughput goals, the
constraints by mode, scan and clock gating, the flow to GDS, the hand-off
views in `build/handoff` (`make views`), the integration notes, and the
project's own checks. Findings L1 to L6 of the design review of route-06
are closed as listed there. Of the findings M1 to M4 from the review of
release 1.0: M1 is closed by the spare cells (1,066 in 26 islands, their
check and the base-layer comparison); M2 by views that carry the derates,
compared at every port in `make views`; M3 by route-17, which is better
than route-08 in setup (+9.89 against +5.95 ps), hold at FF (+6.1 against
+3.1 ps), clock-pin slew at TT (32.2 against 56.0 ps), insertion (330.5
against 337.4 ps) and skew at SS (53.7 against 59.4 ps); M4 by the route-08
record, which names the encode stage's operation behind the worst path.
Of the findings N1 to N3 from the review of release 1.1, N3 is closed by
`make ideal-edge` (2.50 ps at SS, 1.00 ps at FF), and N1 and N2 are fixed in
release 1.2 (route-20). The design review lists each with its test or run.

Open:

* Two figures outside the review's margin finding are a little worse than
  in route-08, both within their limits: the port skew at SS is 29.4 ps
  (29.2 ps; limit 47.2 ps), and the static IR drop is 2.07% on VSS
  against 1.86% at an SRAM in route-08 (limit 3%). The VSS point is local
  density in the A2/B2 pin channel (finding N2); the VDD point was a gap of
  the grid, closed in release 1.2.
* The clock meets the limits but not the plan's insertion target: 330.5 ps
  against 300 ps (limit 350), because the trunk from the corner pin is
  167.6 um long (the specification's clocking section gives the budget).
* CI: the CI machine passed the CI of cc19e1e in 761 s and of a0a9da5 in
  966 s, against 1,395 s for release 1.0 and 2,779 s for 3b565d3. The
  timing-driven placer's first timing step had taken the synthesis buffers
  out one by one on one thread (run place-04); global placement now takes
  them out in one pass first.
* `TEXELS_PER_CLOCK` = 4 is not implemented (review item R7); the RTL stops
  elaboration for any value but 2.
* The planned size is the measured netlist (85,874 cells against about
  51,000 planned), derived per unit and operator in the specification's
  section on the planned size; the pending row `planned_size` stays open.
  It is a project row, so the sign-off command's release bars do not hold
  it.
* One `make signoff` of both releases took 7,109 s in route-20 and 6,565 s
  in route-19, which overlapped for 47 minutes on the present machine
  (routing 36.6 minutes of route-20). On the earlier machine a full build
  of release 1.1 alone took 12,567 s in route-17, 13,295 s in route-13 and
  6,070 s in route-08, so those figures are not compared with the present
  ones.

Open items of the sign-off stand in `signoff/pending`.

Weaknesses known and not tested from the ports:

* The rtl check proves the next state of all but 20 of 8,285 registers;
  those 20 rest on 64 random runs of 20,000 cycles (route-17). rtl and equiv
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
  the shortest clock-to-output arcs read long at every output, by up to
  2.50 ps at SS and 1.00 ps at FF (`make ideal-edge`, route-17 and route-20).
* Each output's second, shortest clock-to-output arc carries an SDF
  condition of the functional mode so that OpenSTA keeps it apart from the
  longest. Only OpenSTA has read it; another timer may merge or drop it.
* The spare flip-flops have their clocks tied off, so timing tools list 78
  unclocked `CLK` pins (77 in release 1.2). A fix that uses one hangs it on
  a leaf of its domain and stitches it into a chain (the specification's
  spare cell section).
* `eco/n1.tcl` names nets of the release 1.1 netlist, most of them
  anonymous, and holds each to its driver, so it stops on any other
  database. The logic is proved by the equiv and rtl checks, not by the
  script.
* In release 1.2 (route-20, as in eco-02) the router rewired the clock
  trunk nets `clk_trunk_08990` and `clk_trunk_18989` beside the new via
  stacks. Hold at FF moved from +6.1
  to +5.1 ps because the port budget's reference register changed, not the
  path; insertion and skew moved by 0.1 ps.
* The N1 bench case finds the clock in which a clearing write meets a
  region's count from the ports, and relies on a REGIONS read at that clock
  returning the old count, which the RTL does and a bound checker confirms.
  The interface note states that order.
* The N1 mutant run (`make n1-mutants`) builds the bench four times and takes
  about 11 minutes, so it runs in `make signoff`, not in CI.
* The ECO stage's router stopped in route-16 and route-17 on one SE pin
  with no access point (DRT-1231), whose net had kept its wires; the stage
  now routes that net again and restarts the router, at most four times.
  The cause is read from the coordinates (the wire met the pin across a
  global routing cell edge from its access point), not from the router's
  source (`runs/route-16.rst`).
* The clock tree stage writes its database before the hold buffers' supply
  pins are joined to VDD and VSS; the routing stage joins them first. The
  floorplan check, run at global placement and on the final databases,
  names 5,144 such pins on the tree stage's database of route-19, which no
  target checks.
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
    make check           # floorplan, keep-outs, supply pins and grid, scan and SLVT targets on the global placement
    make cts route eco   # clock tree, routing, ECO on the routed database
    make finish views    # netlist, SPEF, GDS; hand-off views in build/handoff
    make check-final     # floorplan, spare-cell check and clock report on the final database
    make check-spares-fault   # the spare-cell check on a copy with one island removed: must fail
    make check-floorplan-faults   # the floorplan check on copies of the global placement with a supply pin off
                         # its net, a loose VDD shape, or rows cut without the SRAM keep-outs: each must fail
    make compare-base BASE_DB=A NEW_DB=B   # fails when anything below the routing differs
    make compare-base-faults BASE_DB=A     # the comparison on five altered copies: each must be caught
    make compare-gds BASE_GDS=A NEW_GDS=B  # layer by layer: metal and via layers listed, any other layer fails
    make compare-gds-faults BASE_GDS=A     # a moved cell, a moved wire and broken files: each must be told apart
    make check-spares-used-fault CHECK_DB=A SPARES_USED=L  # the listed spares on a database where they are tied: must fail
    make fourstate       # four-state run: no output unknown after reset
    make scan-shift      # shift a pattern through all 17 chains of the placed netlist
    make bench-checks    # bench runs with checkers bound into the RTL
    make unit-lane       # unit tests of the lane multipliers, adder and lane
    make check-base      # the release 1.1 definition file against its released checksum
    make n1              # release 1.2: patched copy of the sources, metal-only ECO, its finish and views
    make signoff-n1      # sign-off of release 1.2 with signoff/mgu_n1.toml and its comparisons with release 1.1
    make n1-checks       # spare list, GDS comparison and N1 mutants seen failing; four-state run of the new RTL
    make signoff         # release 1.1 to GDS and release 1.2 on it, both sign-offs and the project's checks
    python3 runs/excerpts.py RUN   # layout picture and report excerpts of a run into runs/RUN
    python3 runs/size_by_operator.py   # cells per operator instance into build/size
    make ci              # the test command that CI runs

`make ci` runs `signoff run signoff/mgu.toml --only lock,design,bench,coverage,mutants`,
the four-state run, the bench with bound checkers and the lane unit tests
while the flow runs through global placement with the scan chains stitched,
and beside them the bench of release 1.2 (`signoff run signoff/mgu_n1.toml
--only design,bench` on the patched copy), then `signoff run --early` on the
placed database, the floorplan check (which fails on a supply pin off its
net, a grid shape not connected, or rows not cut to the SRAM keep-outs)
and the spare-cell check. Clean clones with an empty HOME passed on the
present machine in 490 s (f41f8a3, beside the router of run route-19) and
in 425 s (3e01a78, alone); the CI machine took 761 s for cc19e1e. On the earlier
machine, clean clones passed in 920 s (7b019dd, beside a sign-off run) and
726 s (62704d9, alone).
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
| `eco/` | release 1.2: RTL and bench patches of finding N1, the metal-only ECO script, its list of spares and the N1 mutants |
| `signoff/` | sign-off configurations of releases 1.1 (`mgu.toml`) and 1.2 (`mgu_n1.toml`), locked limits, open items |
| `runs/` | run table, run records, sign-off figures, layout pictures and report excerpts |

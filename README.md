# Sumatra-MGU

The MGU is the mipmap generation unit of one GPU copy engine. It takes a 32x32
region of source texels in one of four 32-bit formats (RGB9E5, R11G11B10F,
RGBA8 sRGB, RGBA8 SNORM normal maps) on a 64-bit valid/ready stream, builds
levels 1 to 5 with a 2x2 box or a 4x4 separable Kaiser kernel, renormalizes
normal maps, and returns every level on a second stream, bit-exact against
its reference model. It is hardened on ASAP7 as one flat macro with eight
256x32 SRAMs, for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![Routed MGU](runs/route-06/layout.png)

Routed layout of run route-06: SRAMs (dark) at the west edge, the datapath
columns of the four lanes (black) fixed in the middle, and registers coloured
by unit (lanes red, green, blue and purple, decode orange, renormalization
brown, encode pink, level buffers cyan); logic gates are grey.

The block is signed off: in run route-06, one `make signoff` from a clean
clone of commit dd3f77b, the sign-off command reported SIGNOFF PASS (27
checks passed, none open) and the project's own checks passed (floorplan and
slots, clock report, four-state run, scan shift). The limits of what those
checks show are listed under Status.

## Targets and results

A run name refers to the run table in `runs/runs.rst`. Run route-06 is
commit dd3f77b built from synthesis to GDS and signed off by one
`make signoff` from a clean clone, in 6,425 s at 8 threads.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, setup | 943 ps, met in every mode and corner | +5.07 ps at SS in `func`; shift +393.2 ps | route-06 (sign-off) |
| hold at FF | met | +10.4 ps at FF, +13.8 ps at SS | route-06 (sign-off) |
| trial target at placement | WNS no worse than -47 ps | +1.53 ps | route-06 placement |
| box region | at most 1,500 clocks | 1,276 | route-06 (sign-off bench, `test=workload`) |
| Kaiser region | at most 3,500 clocks | 3,276 | route-06 (sign-off bench, `test=workload`) |
| read-to-write latency | at most 44 clocks | 34 | route-06 (sign-off bench, `test=workload`) |
| bit-exact results | every beat | 12 of 12 bench runs pass, RTL and gate level | route-06 (sign-off) |
| RTL against the final netlist | every register | rtl and equiv pass (20 of 25,049 points by random cycles, below) | route-06 (sign-off) |
| size | about 51,000 cells | 85,918 cells after synthesis (pending row `planned_size`) | route-06 |
| outline | 1.6:1 at 54%, fixed at RTL freeze | 199.152 x 124.470 um; 53.94% at the start | route-06 |
| clock insertion at SS | at most 350 ps (plan: 300) | 308.9 ps (296.7 in route-05) | route-06, `tests/flow/clock_report.tcl` |
| clock skew at SS | at most 80 ps (plan: 60) | 72.3 ps (57.4 in route-05) | route-06, `tests/flow/clock_report.tcl` |
| clock-pin slew at TT | at most 60 ps | 44.8 ps | route-06 (sign-off) |
| port registers at every corner | within 5% of the period of the mean arrival | met (port skew 25.1 ps at SS) | route-06 (sign-off) |
| routing | no overflow, no violation, signals on M2 to M7 | 0 overflow, 0 violations, 389,475 um | route-06 |
| DRC and LVS | no class beyond a stock block's | pass | route-06 (sign-off) |
| static IR drop | 3% per rail, 3 mW for each SRAM | 1.84% at 70.1 mW | route-06 (sign-off) |
| SLVT share | at most 32% of cells | 2.04% (1,959 of 96,083 cells) | route-06, `make check-final` |
| datapath registers on their slots | every one after routing | 2,057 of 2,057 | route-06, `make check-final` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 in control; the three survivors cannot change a beat (below) | route-06 (sign-off) |
| coverage | 90% of lines and branches | 100% of lines, 99.9% of branches | route-06 (sign-off), and in CI |
| four-state outputs after reset | none unknown | none unknown | route-06, `make fourstate` |
| scan shift | every chain | 17 of 17 chains shift a random pattern on the final netlist | route-06, `make scan-shift` |

## Status

RTL freeze is declared at commit 8874131. The outline is fixed from then on:
a die of 199.152 x 124.470 um (24,789 um2) and a core of 196.992 x 122.310 um
(24,094 um2), 1.6 times as wide as tall, from 53.9% starting utilization of
the frozen netlist (85,906 cells). An RTL change now needs a reason from a
report, a review or a failing test, written in its commit and run record.
Three followed, each giving its report: 999b534 and e440097 stop holding
renormalization register bits whose next state is a constant (the rtl check
of routes 04 and 05), and dd3f77b builds the REGIONS and STALLS increments
apart from their enables (placement timing of route-05). The floorplan script
keeps the frozen outline for every later netlist.

Closed: the specification, the reference model, the complete RTL at full
size (`TEXELS_PER_CLOCK` = 2), the testbench and both throughput goals, the
constraints by mode, scan and clock gating, the flow to GDS with hand-off
views, and the project's own checks.

Open:

* The clock misses the plan's targets of 300 ps insertion and 60 ps skew in
  route-06 (308.9 and 72.3 ps) after meeting them in route-05 (296.7 and
  57.4 ps) with the same scripts; the limits of 350 and 80 ps hold in both.
* The netlist is about 70% over the planned size (see `runs/place-02.rst`
  for the cells by unit); the planned size is corrected to the measured
  figure, and the design is neither padded nor cut.
* `TEXELS_PER_CLOCK` = 4 is not implemented (review item R7); the RTL stops
  elaboration for any value but 2.
* CI takes about 25 minutes, over the 20-minute aim.

Open items of the sign-off stand in `signoff/pending`.

Weaknesses known and not tested from the ports:

* The rtl check proves all but 20 of 25,049 compare points; bit 0 of the
  carry-save sum row in the twelve lane multipliers and bits 7:6 of the
  level buffers' B addresses rest on 20,000 random cycles (route-06). rtl
  and equiv compare with scan_en = 0; scan rests on the scan shift run.
* Hold is met by 10.4 ps at FF with 6,999 hold buffers from the tree stage
  (route-06).

* The pending settings hold one region. That is safe because the next
  region's first beat cannot be accepted before the running region's first
  read, a margin of about 470 clocks with the present latency. Nothing in the
  RTL checks it.
* The box kernel's pair clear in the lanes reads the live kernel setting.
  It is right because the settings change only while the lanes are idle
  before a region's first read.
* Three mutants survive (a far-path flush for an exponent of exactly 1 in
  the lane adders, a stage valid of lane B stuck at 1, and lane A's reset of
  its half tag at stage 3 lost). None can change a result beat: every value
  that reaches a lane adder is a multiple of 2^-49; lane B's valid only
  enables clock gates and hold registers that then reload equal values; and
  the half tag is read only with a pair-sum valid that reset clears, while
  the tag's stale value leaves the stage in the first clock after reset
  (`runs/route-05.rst`).
* The REGIONS and STALLS counters increment through a ripple of eight OR5
  gates (the netlist of route-05). With the enables kept apart since
  dd3f77b the increment no longer follows the late stall flag, but it stays
  the register file's slowest logic.
* Timing paths through the SRAMs rest on their typical-only Liberty view
  behind a 10% derate, so those figures are estimates.

## Tools

`signoff` (the project's sign-off command) is required, with Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 with mpmath (table generation only), GNU make, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Use

    make synth           # Yosys, cells per unit in build/synth/units.rpt
    make place           # floorplan, scan swap, datapath columns, placement, repair
    make check           # floorplan, scan and SLVT targets on the placed database
    make cts route eco   # clock tree, routing, ECO on the routed database
    make finish views    # netlist, SPEF, SDC, GDS, LEF and Liberty at SS and FF in build/final
    make check-final     # floorplan check and clock report on the final database
    make fourstate       # four-state run: no output unknown after reset
    make scan-shift      # shift a pattern through all 17 chains of the placed netlist
    make signoff         # everything to GDS, the sign-off command and the project's checks
    python3 runs/excerpts.py RUN   # layout picture and report excerpts of a run into runs/RUN
    make ci              # the test command that CI runs

`make ci` runs `signoff run signoff/mgu.toml --only lock,design,bench,coverage,mutants`
and the four-state run while the flow runs through global placement and
repair (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), then
`signoff run --early` on the placed database and the floorplan check. A
clean-clone run of commit 6e837e4 with an empty HOME passed in 1,740 s at 6
threads while a full flow run shared the machine, over the 20-minute
aim. `make signoff` took 6,425 s at 8 threads in route-06 and records the sign-off figures in `runs/signoff.csv`. `build/`
may be a link to a folder outside the repository.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | Verilog, one module per file; `mgu_*_table.v` are generated by `model/gen_tables.py` |
| `model/` | reference model, table and test-case generators |
| `tb/` | top-level testbench and local simulation models |
| `tests/` | test regions (`tests/cases`, generated by `model/gen_cases.py`), unit tests, flow checks |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, sign-off figures, layout pictures and report excerpts |

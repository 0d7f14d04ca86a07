# Sumatra-MGU

The MGU is the mipmap generation unit of one GPU copy engine. It takes a 32x32
region of source texels in one of four 32-bit formats (RGB9E5, R11G11B10F,
RGBA8 sRGB, RGBA8 SNORM normal maps) on a 64-bit valid/ready stream, builds
levels 1 to 5 with a 2x2 box or a 4x4 separable Kaiser kernel, renormalizes
normal maps, and returns every level on a second stream, bit-exact against
its reference model. It is hardened on ASAP7 as one flat macro with eight
256x32 SRAMs, for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![Routed MGU](runs/route-05/layout.png)

Routed layout of run route-05: SRAMs (dark) at the west edge, the datapath
columns of the four lanes (black) fixed in the middle, and registers coloured
by unit (lanes red, green, blue and purple, decode orange, renormalization
brown, encode pink, level buffers cyan); logic gates are grey.

The block is not signed off. In run route-05, one `make signoff` from a
clean clone of commit 0957bde, every check of the sign-off command passes
but one: the rtl check cannot pair 24 registers of the renormalization's
Newton step with the RTL (see Status). The RTL change for it (e440097) is
built by run route-06, which is not yet recorded.

## Targets and results

A run name refers to the run table in `runs/runs.rst`. Run route-05 is
commit 0957bde (RTL 999b534) built from synthesis to GDS and signed off by one
`make signoff` from a clean clone.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, setup | 943 ps, met in every mode and corner | +4.20 ps at SS in `func`; shift +381.1 ps | route-05 (sign-off) |
| hold at FF | met | +11.3 ps at FF, +19.6 ps at SS | route-05 (sign-off) |
| trial target at placement | WNS no worse than -47 ps | -7.08 ps (route-03); -112.85 ps in route-05 on one counter path, recovered by the clock tree stage | route-03, route-05 |
| box region | at most 1,500 clocks | 1,276 | bench `test=workload` |
| Kaiser region | at most 3,500 clocks | 3,276 | bench `test=workload` |
| read-to-write latency | at most 44 clocks | 34 | bench `test=workload` |
| bit-exact results | every beat | 12 of 12 bench runs pass, RTL and gate level | route-05 (sign-off) |
| size | about 51,000 cells | 86,281 cells after synthesis (pending row `planned_size`) | route-05 |
| outline | 1.6:1 at 54%, fixed at RTL freeze | 199.152 x 124.470 um, 54.04% | route-05 |
| clock insertion at SS | at most 350 ps (plan: 300) | 296.7 ps | route-05, `tests/flow/clock_report.tcl` |
| clock skew at SS | at most 80 ps (plan: 60) | 57.4 ps | route-05, `tests/flow/clock_report.tcl` |
| clock-pin slew at TT | at most 60 ps | 28.3 ps | route-05 (sign-off) |
| port registers at every corner | within 5% of the period of the mean arrival | met (port skew 25.2 ps) | route-05 (sign-off) |
| routing | no overflow, no violation, signals on M2 to M7 | 0 overflow, 0 violations, 399,380 um | route-05 |
| DRC and LVS | no class beyond a stock block's | pass | route-05 (sign-off) |
| static IR drop | 3% per rail, 3 mW for each SRAM | 1.84% at 70.0 mW | route-05 (sign-off) |
| SLVT share | at most 32% of cells | 2.25% (2,169 of 96,390 cells) | route-05, `make check-final` |
| datapath registers on their slots | every one after routing | 2,057 of 2,057 | route-05, `make check-final` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 in control; the three survivors cannot change a beat (below) | route-05 (sign-off) |
| coverage | 90% of lines and branches | 100% of lines, 99.9% of branches | route-05 (sign-off), and in CI |
| RTL against the final netlist | every register proved | 24 of 8,286 registers unpaired (rtl check) | route-05 (sign-off) |
| four-state outputs after reset | none unknown | none unknown | route-05, `make fourstate` |
| scan shift | every chain | 17 of 17 chains shift a random pattern on the final netlist | route-05, `make scan-shift` |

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

* The rtl check in route-05: the 24 bits of the Newton step's sum are not
  paired, behind its operation flag, whose next state is always 1 and which
  synthesis removes. RTL e440097 stops holding the flag; run route-06 builds
  it and is not yet recorded.
* The netlist is about 70% over the planned size (see `runs/place-02.rst`
  for the cells by unit); the planned size is corrected to the measured
  figure, and the design is neither padded nor cut.
* `TEXELS_PER_CLOCK` = 4 is not implemented (review item R7); the RTL stops
  elaboration for any value but 2.
* CI takes about 25 minutes, over the 20-minute aim.

Open items of the sign-off stand in `signoff/pending`.

Weaknesses known and not tested from the ports:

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
clean-clone run of commit e762bf6 with an empty HOME passed in 1,661 s, over
the 20-minute aim. `make signoff` took 7,777 s at 8 threads in route-05 and records the sign-off figures in `runs/signoff.csv`. `build/`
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

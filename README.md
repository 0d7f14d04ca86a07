# Sumatra-MGU

The MGU is the mipmap generation unit of one GPU copy engine. It takes a 32x32
region of source texels in one of four 32-bit formats (RGB9E5, R11G11B10F,
RGBA8 sRGB, RGBA8 SNORM normal maps) on a 64-bit valid/ready stream, builds
levels 1 to 5 with a 2x2 box or a 4x4 separable Kaiser kernel, renormalizes
normal maps, and returns every level on a second stream, bit-exact against
its reference model. It is hardened on ASAP7 as one flat macro with eight
256x32 SRAMs, for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![Placed MGU](runs/place-02/layout.png)

Placed layout of run place-02: SRAMs (dark) at the west edge, the datapath
columns of the four lanes (black) fixed in the middle, and registers coloured
by unit (lanes red, green, blue and purple, decode orange, renormalization
brown, encode pink, level buffers cyan); logic gates are grey.

## Targets and results

Figures come from commit 29dbeea (placement, bench) unless a row names another. A run name refers to the run table in
`runs/runs.rst`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, setup | 943 ps, WNS >= 0 after routing | WNS -0.42 ps after placement (ideal clocks) | place-02 |
| trial target at placement | WNS no worse than -47 ps | -0.42 ps | place-02 |
| setup after routing, extracted | every mode and corner | met (+1.44 ps at SS in func) | route-01 |
| hold at FF | met | -5.0 ps on one scan input path (-18.8 at SS) | route-01 |
| box region | at most 1,500 clocks | 1,276 | bench `test=workload` |
| Kaiser region | at most 3,500 clocks | 3,276 | bench `test=workload` |
| read-to-write latency | at most 44 clocks | 34 | bench `test=workload` |
| bit-exact results | every beat | 12 of 12 bench runs pass | `signoff --only bench` |
| size | about 51,000 cells | 85,602 cells after synthesis | place-02 |
| outline | 1.6:1 at 54% | 198.7 x 124.2 um, 54.0% | place-02 |
| clock insertion / skew at SS | 350 ps / 80 ps | 353.9 ps / 93.4 ps (from SPEF) | route-01 |
| routing | no router violation, no overflow | 0 violations, 0 overflow | route-01 |
| SLVT share | at most 32% of cells | 0.03% after repair | place-02 |
| static IR drop | 3% per rail | not run yet | |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%), 19 of 20 in control | `signoff --only mutants` on commit faaa4a3 |
| coverage (from RTL freeze) | 90% of lines and branches | 100% of lines, 99.9% of branches | `signoff --only coverage` on commit faaa4a3 |
| four-state outputs after reset | none unknown | none unknown | `make fourstate` |
| scan shift | every chain | 17 of 17 chains shift a random pattern | `make scan-shift` on the placement of commit faaa4a3 |

## Status

Closed: the specification, the reference model, the complete RTL at full
size (`TEXELS_PER_CLOCK` = 2), the testbench and both throughput goals, the
constraints by mode, and the flow through placement with scan flops and clock
gates in.

Open, and not signed off:

* The netlist is about 50% over the planned size (see the cell table in
  `runs/place-02.rst`); the planned size is corrected to the measured
  figure, and the design is neither padded nor cut.
* A first pass through the clock tree, routing and GDS (run route-01) met
  setup at every corner but misses the clock insertion and skew limits, hold
  on one scan input, port buffering and parasitics on 44 nets. Its
  netlist-based checks (equivalence, structure, crossings, power, IR drop)
  did not run because of a name clash of clock buffers, fixed in the script
  but not rerun. The block is not signed off, and RTL freeze is not declared.
* `TEXELS_PER_CLOCK` = 4 is not implemented; the RTL stops elaboration for
  any value but 2.

Open items of the sign-off stand in `signoff/pending`.

## Tools

`signoff` (the project's sign-off command) is required, with Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 with mpmath (table generation only), GNU make, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Use

    make synth           # Yosys, cells per unit in build/synth/units.rpt
    make place           # floorplan, scan swap, datapath columns, placement, repair
    make check           # floorplan and scan targets on the placed database
    make fourstate       # four-state run: no output unknown after reset
    make scan-shift      # shift a pattern through all 17 chains of the placed netlist
    make ci              # the test command that CI runs

`make ci` runs `signoff run signoff/mgu.toml --only lock,design,bench,mutants`,
the four-state run, the flow through global placement and repair (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and the
floorplan check. `build/` may be a link to a folder outside the repository.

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
| `runs/` | run table, run records, layout pictures and report excerpts |

Release 1.2
===========

Release 1.2 of the MGU hard macro is commit f41f8a3, built and signed off
in run ``route-20``: the commit was cloned into an empty folder with an
empty build folder and an empty HOME, and one ``make signoff`` at 8 threads
rebuilt release 1.1 from synthesis, checked its definition file against the
released checksum, carried the metal-only change of release 1.2 into that
database, wrote the hand-off views of both, ran the sign-off command on both
and the project's checks, and ended with exit status 0 after 7,109 s
on 2026-12-26.

Release 1.2 is release 1.1 with a change in metal only:

* STATUS bit 10, DONE (finding N1 of the design review). With a source that
  streams regions back to back, BUSY stays 1 from one region into the next,
  so STATUS alone never showed that a region had ended. DONE is set by the
  event that counts REGIONS, cleared by a write of 1 to bit 10 and reset by
  ``rst_n``; a set wins over a clear in the same clock. It shows that at
  least one region has ended since it was last cleared, and software then
  reads REGIONS for the count. The RTL is frozen, so the change is the
  patch ``eco/n1_rtl.patch`` of the register file, which ``make`` applies to
  a copy of the sources, with the bench patch ``eco/n1_bench.patch`` (case
  ``done``, which fails on the release 1.1 RTL).
* Seven VDD via stacks under the north SRAM row (finding N2).

The same commit's ``make signoff`` also signs off release 1.1 again: its
sources and flow are those of 6040193, and the floorplan check of release
1.2's commit holds the SRAM keep-outs as cut rows and every supply pin from
global placement on, in CI as in this run.

Verdict
-------

::

    BASE RELEASE 1.1 03ddf3d54eeabfec056f5dd27023c8a58a168df30bd6926ad63a0c5e450fdd88
    SIGNOFF PASS mgu: 27 passed; not applicable: lock, frozen, antenna,
          rebuilt, levels, faults, record
    SIGNOFF PASS mgu_n1: 28 passed; not applicable: lock, antenna, rebuilt,
          levels, faults, record
    VIEWS PASS FF: 246 ports compared, 11 without timing by design, 0 failed,
          worst optimism 0.12 ps at apb_prdata[31] min          (both releases)
    VIEWS PASS SS: 246 ports compared, 11 without timing by design, 0 failed,
          worst optimism 0.06 ps at apb_prdata[15] min          (both releases)
    checked build/final/mgu.odb: 2057 datapath slots, 8033 flops in 17 chains, 0 failures
    checked build/n1/build/final/mgu.odb: 2057 datapath slots, 8034 flops in 17 chains, 0 failures
    SPARES PASS 1066 cells in 26 islands                        (both; 6 of 6 listed spares used in 1.2)
    SPARES FAIL 21                     (the list on the release 1.1 database, as it must)
    BASE SAME
    GDS METAL ONLY (layers: M1 drawing 19/0, M2 drawing 20/0, V1 drawing 21/0,
          V2 drawing 25/0, M3 drawing 30/0, V3 drawing 35/0, M4 drawing 40/0,
          V4 drawing 45/0, M5 drawing 50/0, V5 drawing 55/0, M6 drawing 60/0)
    FOURSTATE PASS                                              (both RTLs)
    SCAN PASS 17 chains                                         (both netlists)
    MUTANTS PASS 3 of 3 caught
    supply: floorplan check failed as it should: 1 lines, first: FAIL supply
          pin _079002_/VDD is on no net, expected VDD
    grid: floorplan check failed as it should: 1 lines, first: FAIL VDD grid
          is not connected: PSM-0069
    zero: floorplan check failed as it should: 6 lines, first: FAIL row at
          y = 1.080 um spans {1.080-11.880 20.250-26.244 42.984-48.978
          57.348-198.072}, the SRAM keep-outs leave {1.080-10.854
          21.276-25.218 44.010-47.952 58.374-198.072}
    unset: floorplan check failed as it should: 6 lines, first: FAIL row at
          y = 1.080 um spans {1.080-9.828 22.248-24.192 44.982-46.926
          59.346-198.072}, the SRAM keep-outs leave {...as above}
    IDEAL EDGE SS: 121 outputs, largest error +2.50 ps at apb_prdata[15] fall
    IDEAL EDGE FF: 121 outputs, largest error +1.00 ps at apb_prdata[31] rise

After the run, on the same build folder, side by side at 7 jobs each:

::

    signoff run signoff/mgu_n1.toml --release -j 7 --out build/signoff/release_n1
          (1,246 s)
    SIGNOFF PASS mgu_n1: 29 passed; not applicable: lock, antenna, rebuilt,
          levels, faults
    signoff run signoff/mgu.toml --release -j 7 --out build/signoff/release
          (1,135 s)
    SIGNOFF PASS mgu: 28 passed; not applicable: lock, frozen, antenna,
          rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's workspace,
where the locked limits it compares are not present; ``record`` writes
the figures to ``runs/signoff.csv`` without comparing them, and the clone's
file did not change.

Floorplan check from global placement
-------------------------------------

CI stops the flow at global placement. Before commit cc59fe5 the
floorplan check skipped the SRAM keep-outs there (global placement may
overlap them) and nothing in CI checked the supply pins or the grid, which
only the placement stage checked. The check now rebuilds the rows that the
keep-outs of 1.0 um east and west and 1.08 um north and south leave
(rounded inwards to whole sites, no piece under ten sites) and compares all
453 row positions with them, checks every power pin on VDD and ground pin on
VSS, runs ``check_power_grid`` on both nets (the shapes only before detailed
placement), and holds the routing layers of the four stages that set them.
It passed on route-20's global placement, run after the run as ``make
check`` runs it (453 row positions, 0 differ; 174,190 supply pins), and in
the run on both final databases (848,736 supply pins each), and ``make
check-floorplan-faults`` made the four faulty copies of the global placement
shown above: a cell's power pin off VDD, a loose VDD shape on M3,
and the rows of the floorplan script run with the tapcell keep-out at 0 and
with the halo arguments left out (the tool's default of 2 um); each failed
naming only its fault. The routing-layer test was seen failing on a copy of
``flow/cts.tcl`` with M2-M8. These checks only read the database: the
rebuilt release 1.1 definition file kept its released checksum.

The spares used
---------------

Six spares of island ``spare_00`` (4.4, 15.7 um), next to the register file,
carry the change; the other 1,060 spares stay tied:

.. list-table::
   :header-rows: 1

   * - kind
     - spare
     - function
   * - ``SDFHx1``
     - ``spare_00_flop_0``
     - DONE (its QN is ``done_n``)
   * - ``AOI21x1``
     - ``spare_00_aoi21_0``
     - ``done_kept = AOI21(write_status, write_data_10, done_n)``
   * - ``OAI21x1``
     - ``spare_00_oai21_0``
     - ``done_next_n = OAI21(region_finished, done_kept, reset_n)``
   * - ``INVx1``
     - ``spare_00_inverter_1``
     - ``done_next``
   * - ``INVx1``
     - ``spare_00_inverter_2``
     - the old read data bit 10, inverted
   * - ``OAI21x1``
     - ``spare_00_oai21_1``
     - ``read_value_10_new = OAI21(select_status_n, done_n, INV(read_value_10))``

Nets changed
------------

The ECO stage (``eco/n1.tcl``) moved 23 pins: 21 spare pins off their tie
nets or open outputs onto 6 new nets (``status_done_n``,
``status_done_kept``, ``status_done_next_n``, ``status_done_next``,
``status_read_value_10_n``, ``status_read_value_10_new``) and onto six nets
of the release 1.1 netlist (``_060481_`` the taken write of STATUS,
``u_apb_bridge.write_data_q[10]``, ``region_finished``, ``net8476`` the core
reset, ``_059887_`` STATUS selected inverted, ``_059758_`` the old read data
bit 10), plus the clock leaf ``clknet_leaf_0_clk_trunk_28988_regs``,
``net8592`` (``scan_en``) and ``_059351_`` (the scan path from
``stalls_q[24]``); and two pins of release 1.1 registers: the D pin of
``u_registers.response_read_data_q[10]`` onto ``status_read_value_10_new``
and the SI pin of ``u_registers.stalls_q[25]`` onto ``status_done_n``. It
routed 18 nets again and the router rewired 7 more beside them; the sign-off
``frozen`` check counts 26 nets rerouted. Routed wire went from 392,226 to
392,269 um.

Frozen check and goals
----------------------

``frozen`` (start: release 1.1's final database): base layers 0 changes,
pins 0 changes, outline 0 changes. The ECO's goals: 0 cells added, 0
removed, 0 moved, 0 resized. ``make compare-base`` between the two final
databases: ``BASE SAME`` over 424,368 instances. The hand-off LEF of release
1.2 equals release 1.1's byte for byte (``flow/handoff.py``). The equiv
check compared the ECO's netlist with the new RTL resynthesized (85,839
cells) and proved 104 of 104 outputs and 8,042 of 8,042 registers' next
states, clocks and resets; the rtl check proved 8,266 of 8,286 register next
states, the other 20 resting on 64 random runs of 20,000 cycles with no
difference, as in release 1.1.

Masks
-----

The GDS comparison against release 1.1 lists M1 to M6 and V1 to V5 as
changed, 11 masks; M7 to M9, V6 to V8 and every layer below M1 (wells, fin,
gate, active, implants, local interconnect and V0) are the same. M1 and V1
changed at the spares' pins, M2 to M5 and V2 to V4 in the new wires and the
via stacks, M6 and V5 where the router rewired the trunk beside the stacks.
``make compare-gds-faults`` on release 1.1's GDS told each case apart: the
file against itself and a copy ``GDS SAME``, a moved cell ``GDS BASE
CHANGED`` (every base layer listed), a moved M2 wire ``GDS METAL ONLY``
(M2), and a missing, truncated, foreign or unmapped file ``GDS COMPARE
ERROR``.

Clock and scan
--------------

The DONE flip-flop hangs on ``clknet_leaf_0_clk_trunk_28988_regs`` of the
ungated ``clk`` tree, whose driver stands 1 um away. The clock report counts
7,967 sinks (7,966 in release 1.1): insertion at SS 330.4 ps (330.5), skew
53.6 ps (53.7). It joins scan chain 0 between ``u_registers.stalls_q[24]``
and ``stalls_q[25]``, which hang on the same leaf, with SE on ``scan_en``;
chain 0 grows from 497 to 498 flip-flops, 8,034 in all. The flip-flop's
QN feeds SI of ``stalls_q[25]``, so the chain's inversion count grows by
one. The scan shift run takes chain 0's new length from the ECO's chain
report (``build/n1/eco/chains.rpt``) and passed on the ECO's final netlist
(``SCAN PASS 17 chains``).

Turnaround
----------

From release 1.1's final database and GDS (05:29:01) to the end of the run
(06:15:54), 47 minutes: ``make check-base`` and the ECO stage 13 minutes
(05:29:05 to 05:42:20, with its incremental route and extraction), finish
3 minutes, the views 6 minutes, the sign-off command 17 minutes (05:51:22
to 06:08:47, at 8 jobs), and the views packaged again and the project's
checks 7 minutes. The new RTL's synthesis for the equiv check, release 1.1's
own sign-off and the checks that need no ECO database (``make n1-checks``)
ran beside them, as ``make signoff`` runs the three at once. In eco-02, on
the earlier machine, the same steps took about 93 minutes.

Stage times of the whole run (file times in the build folder): synthesis
1.7 min, floorplan to spare cells 0.6 min, global placement 4.3 min,
placement 2.1 min, clock tree 4.0 min, routing 36.6 min, release 1.1's ECO
stage 18.1 min, finish and GDS 4.1 min, then the two sign-offs side by
side. Run ``route-19`` ran beside it for its first 47 minutes.

Against route-17
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-17 (release 1.1)
     - route-20 (release 1.2)
   * - setup, SS, func
     - +9.89 ps
     - +9.89 ps
   * - hold, FF
     - +6.1 ps
     - +5.1 ps
   * - hold, TT and SS
     - +16.3, +28.5 ps
     - +16.3, +28.5 ps
   * - insertion and skew at SS (clock report)
     - 330.5, 53.7 ps
     - 330.4, 53.6 ps
   * - sign-off clock skew, clock-pin slew at TT
     - 49.2, 32.2 ps
     - 49.2, 32.2 ps
   * - port skew at SS
     - 29.4 ps
     - 29.4 ps
   * - static IR drop, VDD and VSS
     - 1.94%, 2.07%
     - 1.90%, 2.07%
   * - power at TT
     - 69.8 mW
     - 69.8 mW
   * - SLVT share
     - 2.06%
     - 2.06% (no cell changed)
   * - routed wire
     - 392,226 um
     - 392,269 um
   * - DRC, LVS, antennas
     - pass
     - pass
   * - datapath registers on their slots
     - 2,057 of 2,057
     - 2,057 of 2,057
   * - region cycles box, Kaiser; latency
     - 1,276, 3,276; 34
     - 1,276, 3,276; 34
   * - views, worst optimism SS and FF
     - 0.06, 0.12 ps
     - 0.06, 0.12 ps

Hold at FF fell by 1.0 ps, on the same path as in route-17: ``scan_in[15]``
to ``u_renorm.g_carry[11].g_vector.x_q[5]/SI``. Its capture clock and data
path are unchanged; the input budget counts from the register nearest the
mean clock arrival, which moved from ``u_lane_b.row_q[0][12]`` (184.2 ps) to
``u_decode_odd.s2_channel1[19]`` (183.2 ps) once the router had rewired the
trunk nets ``clk_trunk_08990`` and ``clk_trunk_18989`` beside the stacks
(run ``eco-01``, without the stacks, kept 6.1 ps). The new paths have room:
DONE's input 421 ps of setup at SS and 41 ps of hold at FF, the read path
633 ps and 36 ps.

N2: the cause of the static drop
--------------------------------

The two worst points of route-17 had different causes.

* VDD, 1.94% at ``clkbuf_leaf_23`` (25.4, 80.2) um: a gap of the grid. The
  seven M5 VDD straps west of x = 47 um stopped on the rail at y = 79.673
  um, one rail below the last one under the north SRAM row, because a stack
  on the last rail would reach 5 nm into the SRAM halo. That rail was fed
  only at x = 12.37 and 33.97 um. Release 1.2 copies each stack of the rail
  below one rail pitch up and carries its strap up to it; the worst VDD
  drop is now 1.90% at ``hold9531`` (47.6, 38.6) um.
* VSS, 2.07% at ``hold9531`` (47.6, 38.3) um: local density, not a flaw of
  the grid, so the grid is unchanged there. The point lies in the 4 um pin
  channel between SRAMs A2 and B2, whose rails are 3.9 um stubs fed by the
  channel's one M5 pair, and the tree put four large clock buffers on that
  rail pair (0.109 mW, against 0.014 mW in route-13). The decomposition
  came from ``analyze_power_grid`` on a copy of route-17's database with the
  sign-off's settings (the SRAMs alone give 6.12 mV, the cells on the rail
  alone 7.02 mV of the 14.47 mV); that trace is not part of the repository.

Excerpts
--------

``runs/route-20`` holds the layout picture and report excerpts of release
1.2, written by ``python3 runs/excerpts.py route-20 FOLDER`` with a folder
whose ``signoff`` and ``final`` are those of ``build/n1/build`` and whose
``route`` and ``cts`` are release 1.1's, which the ECO keeps; ``eco.txt``
holds the ECO stage's own lines, its router passes, its timing summaries
before and after the change and the paths through the changed nets.

Repeat run
----------

Run ``route-19``, one ``make signoff`` from a clean clone of cc19e1e (the
same sources, flow and ECO script; its floorplan check did not yet hold the
keep-outs as rows or the supply pins, and the ECO script's comment named
chain 16), ended with exit status 0 after 6,565 s on the same machine, with
the same released checksum and the same verdicts and figures as route-20.
Run ``eco-02`` (``runs/eco-02.rst``) was the development run on a copy of
route-17's build; its figures are the same again.

Not run or open
---------------

* Hold figures of the new shift path are the flow's estimate; the sign-off
  reads hold over every path and found +5.1 ps at worst.
* The views, the SRAM timing and the FF parasitics carry the limits listed
  in the README (typical-only SRAM views, the FF SPEF is the SS extraction).

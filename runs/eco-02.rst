eco-02: the release 1.2 ECO on the release 1.1 database, and eco-01
====================================================================

Release 1.2 is release 1.1 with a metal-only change. The register file gains
STATUS.DONE (finding N1 of the design review), and the grid gains seven via
stacks under the north SRAM row (finding N2). The RTL is frozen, so DONE was
added after the freeze as a patch (``eco/n1_rtl.patch``), with the bench case
that finds the miss (``eco/n1_bench.patch``). Both runs below are
development runs in the working build folder, whose release 1.1 part is a
copy of route-17's build; ``make check-base`` found its definition file equal
to the released one (sha256 ``03ddf3d5...``). The release run from a clean
clone is still to come.

* ``eco-01``: ``eco/n1.tcl`` with the N1 change only, commit 7b019dd less the
  via stacks.
* ``eco-02``: ``eco/n1.tcl`` of commit 7b019dd, N1 and N2, then
  ``make -j 2 signoff-n1 n1-checks`` (commit 7b019dd; the floorplan check of
  816ca31 run by hand afterwards, see below).

Verdict
-------

::

    SIGNOFF PASS mgu_n1: 29 passed; not applicable: antenna, rebuilt, levels,
          faults, record
    VIEWS PASS FF: 246 ports compared, 11 without timing by design, 0 failed,
          worst optimism 0.12 ps at apb_prdata[31] min
    VIEWS PASS SS: 246 ports compared, 11 without timing by design, 0 failed,
          worst optimism 0.06 ps at apb_prdata[15] min
    BASE SAME
    GDS METAL ONLY (layers: M1 drawing 19/0, M2 drawing 20/0, V1 drawing 21/0,
          V2 drawing 25/0, M3 drawing 30/0, V3 drawing 35/0, M4 drawing 40/0,
          V4 drawing 45/0, M5 drawing 50/0, V5 drawing 55/0, M6 drawing 60/0)
    SCAN PASS 17 chains
    FOURSTATE PASS
    MUTANTS PASS 3 of 3 caught
    SPARES FAIL 21  (the list on the release 1.1 database, as it must)
    IDEAL EDGE SS: 121 outputs, largest error +2.50 ps at apb_prdata[15] fall
    IDEAL EDGE FF: 121 outputs, largest error +1.00 ps at apb_prdata[31] rise

``signoff run signoff/mgu_n1.toml --release -j 6`` on the same build
folder, after the run, took 2,238 s:

::

    SIGNOFF PASS mgu_n1: 30 passed; not applicable: antenna, rebuilt, levels,
          faults

The frozen check found 0 changes of base layers, pins and outline, and the
ECO's own goals held: 0 cells added, removed, moved or resized. It counts 26
nets rerouted. The equiv check compared the ECO's netlist with the new RTL
resynthesized (85,839 cells) and passed 6 of 6; the rtl check passed 7 of
7, with 20 of 25,052 compare points resting on random cycles, as in
route-17.

One project check failed in this run. The floorplan check counted scan flops
without the spares, so it read ``chains hold 8034 of 8033 scan flops``, and
``make`` stopped that target before the spare-cell check and the clock
report. Commit 816ca31 counts a spare flip-flop whose SI has left its tie
net. Run by hand on the same databases, the check passes on release 1.2
(8,034 flops in 17 chains) and on release 1.1 (8,033), and fails on a copy
of release 1.2 with DONE bypassed. The spare-cell check with the list and
the clock report, run by hand afterwards, passed:

::

    used spares 6 of 6 listed, in 1 islands
    SPARES PASS 1066 cells in 26 islands
    clk at SS: 7967 sinks (8 SRAM), insertion 330.4 ps, earliest 276.8 ps, skew 53.6 ps

The change
----------

DONE is set by ``region_finished``, the event that counts REGIONS, cleared by
an APB write of 1 to bit 10 of STATUS, and reset synchronously by the core
reset. Bit 10 of the read mux takes ``select_status & done``. The release
1.1 netlist already held every term the logic needs, and the script holds
each anonymous net to its driver:

.. list-table::
   :header-rows: 1

   * - term
     - net
     - driver
   * - write of STATUS, taken
     - ``_060481_``
     - ``_138731_`` (AND2)
   * - write data bit 10
     - ``u_apb_bridge.write_data_q[10]``
     - ``_079318_`` (INV)
   * - region counted
     - ``region_finished``
     - ``_079002_``
   * - core reset, active low
     - ``net8476``
     - ``place8476``
   * - STATUS selected, inverted
     - ``_059887_``
     - ``_137878_`` (OR5)
   * - read data bit 10 before the change
     - ``_059758_``
     - ``_138624_`` (NAND2)

The flip-flop has only QN, so the logic is built on ``done_n``:

::

    done_kept         = AOI21(write_status, write_data_10, done_n)
    done_next         = INV(OAI21(region_finished, done_kept, reset_n))
    read_value_10_new = OAI21(select_status_n, done_n, INV(read_value_10))

Six spares of island ``spare_00`` (4.4, 15.7 um), next to the register file,
carry it: ``flop_0`` (SDFHx1, DONE), ``aoi21_0``, ``oai21_0``, ``oai21_1``,
``inverter_1`` and ``inverter_2``. The flip-flop takes its clock from
``clknet_leaf_0_clk_trunk_28988_regs``, whose driver stands 1 um away, and
joins scan chain 0 between ``u_registers.stalls_q[24]`` and
``stalls_q[25]``, which hang on the same leaf. Chain 0 grows from 497 to 498
flip-flops.

The router routed 18 nets again (the 6 new nets, 9 nets that gained or lost
a pin, and the tie nets of the island's first three rows). A comparison of
the definition files finds 8 more nets rewired beside them (the stage's own
count, by wire length and segments, says 7), among them the clock trunk nets
``clk_trunk_08990`` and ``clk_trunk_18989`` next to the new stacks. The
router ended its sixth pass with 0 violations (46, 22, 27, 1, 1, 0) and
needed no restart. eco-01 rewired 1 net beside the change. Routed wire went from 392,226 to
392,269 um.

Via stacks
----------

The seven M5 VDD straps west of x = 47 um stopped on the rail at y =
79.673 um, one rail below the last one under the north SRAM row (y = 80.19
um), because a stack on the last rail reaches 80.213 um, 5 nm into the
halo. That rail was fed only at x = 12.37 and 33.97 um. The script copies
each stack of the rail below (V2, M3, V3, V4) one rail pitch up and carries
its strap up to it. Sign-off DRC and LVS pass with them.

Static drop (sign-off ``ir``):

.. list-table::
   :header-rows: 1

   * - rail
     - route-17
     - eco-01 (N1 only)
     - eco-02 (N1 and N2)
   * - VDD
     - 1.94%, ``clkbuf_leaf_23`` (25.4, 80.2) um
     - 1.94%, same point
     - 1.90%, ``hold9531`` (47.6, 38.6) um
   * - VSS
     - 2.07%, ``hold9531`` (47.6, 38.3) um
     - 2.07%
     - 2.07%

The VSS point is local density, not a flaw of the grid, and stays. It lies
in the 4 um pin channel between SRAMs A2 and B2, whose rails are 3.9 um
stubs fed by the channel's one M5 pair, and route-17's tree put four large
clock buffers on that rail pair (0.109 mW, against 0.014 mW in route-13).
These figures come from ``analyze_power_grid`` on a copy of route-17's
database with the sign-off's settings, solved by groups of cells (the SRAMs
alone give 6.12 mV, the cells on the rail alone 7.02 mV of the 14.47 mV);
that trace is not part of the repository. No build of route-08 was left, so
route-13 stood for the earlier placement.

Against route-17
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-17
     - eco-01
     - eco-02
   * - setup, SS, func
     - +9.89 ps
     - +9.89 ps
     - +9.89 ps
   * - hold, FF
     - +6.1 ps
     - +6.1 ps
     - +5.1 ps
   * - hold, TT and SS
     - +16.3, +28.5 ps
     - +16.3, +28.5 ps
     - +16.3, +28.5 ps
   * - insertion and skew at SS (clock report)
     - 330.5, 53.7 ps
     - not run
     - 330.4, 53.6 ps
   * - sign-off clock skew, clock-pin slew at TT
     - 49.2, 32.2 ps
     - 49.2, 32.2 ps
     - 49.2, 32.2 ps
   * - port skew at SS
     - 29.4 ps
     - 29.4 ps
     - 29.4 ps
   * - power at TT
     - 69.8 mW
     - 69.8 mW
     - 69.8 mW
   * - SLVT share
     - 2.06%
     - 2.06% (no cell changed)
     - 2.06%
   * - wire
     - 392,226 um
     - 392,270 um
     - 392,269 um

Hold at FF fell by 1.0 ps, on the same path as in route-17: ``scan_in[15]``
to ``u_renorm.g_carry[11].g_vector.x_q[5]/SI``. Its capture clock and its
data path are unchanged; the input budget counts from the register nearest
the mean clock arrival, which moved from ``u_lane_b.row_q[0][12]`` (184.2
ps) to ``u_decode_odd.s2_channel1[19]`` (183.2 ps) once the router had
rewired the two trunk nets beside the stacks. eco-01, without the stacks,
kept 6.1 ps. The new paths have room: DONE's input has 421 ps of setup at SS
and 41 ps of hold at FF, the read path 633 ps and 36 ps (361 ps under the
maximum delay of the APB crossing), and the new shift
path into ``stalls_q[25]/SI`` 20.3 ps of hold (flow estimate).

The views pass at both corners with the same figures as release 1.1, and the
hand-off LEF equals release 1.1's byte for byte.

Masks
-----

The GDS comparison against release 1.1 lists M1 to M6 and V1 to V5 as
changed, 11 masks; M7 to M9, V6 to V8 and every layer below M1 are the
same. M1 and V1 changed at the spares' pins, M6 and V5 where the trunk was
rewired.

Turnaround
----------

From the release 1.1 database to sign-off, in eco-02: ECO stage 25 min,
finish 6 min, views 13 min, sign-off 37 min (2,204 s at 8 jobs), views
packaged again and the project's checks 12 min, about 93 minutes in all.
The new RTL's synthesis (5 min) and the checks that need no changed
database (``make n1-checks``: spare list, GDS faults, four-state run,
mutants) ran beside them. The machine also ran the CI of 7b019dd for the
first 15 minutes and, from 19:51, the release run of 41a507a.

Not run or open
---------------

* The release run: one ``make signoff`` from a clean clone. A clean clone of
  41a507a, with an empty build folder and HOME, started at 19:51 before the
  floorplan check was mended, so its ``check-n1-final`` would fail as
  above. By 21:59 it had rebuilt release 1.1 from synthesis to the ECO
  stage, and its definition file had the released checksum
  (``03ddf3d5...``), so a clean clone rebuilds the database that the ECO
  starts from. The run was stopped at 22:02, in the timing report at the
  end of release 1.1's ECO stage, because it could not end before the
  session.
* The hold figures of the new shift path are the flow's estimate; the
  sign-off reads hold over every path and found +5.1 ps at worst.

route-17: release 1.1 from a clean clone of 6040193, and route-18
=================================================================

Commit 6040193 was cloned into an empty folder with an empty build folder
and an empty HOME, and ``make signoff`` ran at 8 threads from 12:47 on
2026-12-25. It ended with exit status 0 after 12,567 s. For its first
two hours the machine also ran the ECO trial and run ``route-18`` below.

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
    insertion delay 330.5 ps misses the target of 300 ps
    FOURSTATE PASS
    SCAN PASS 17 chains

``signoff run signoff/mgu.toml --release -j 12`` on the same build folder,
after ``make signoff`` ended, took 1,295 s:

::

    SIGNOFF PASS mgu: 28 passed; not applicable: lock, frozen, antenna,
          rebuilt, levels, faults

The insertion line is the clock report's note against the plan's 300 ps;
the specification's limit is 350 ps.

Stages
------

Times from the dates of each stage's database:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 4.9
   * - floorplan, scan swap, datapath columns, spare cells
     - 1.3
   * - global placement (6,716 synthesis buffers taken out first)
     - 6.6
   * - placement and repair
     - 2.9
   * - clock tree
     - 7.4
   * - routing
     - 78.8
   * - ECO (trim, repair, routing with one restart, extraction)
     - 41.9
   * - netlist, SPEF, GDS
     - 8.8
   * - views
     - 13.2
   * - sign-off command and the project's checks
     - 43.8

The ECO stage
-------------

The routed estimate at the ECO was +9.89 ps of setup and +2.79 ps of hold.
``build/eco/skew.rpt``, at SS on the routing stage's SPEF:

::

    routed tree at SS: 7966 sinks, earliest 272.5 ps, latest 330.5 ps, skew 58.0 ps
    clkbuf_0_clk_trunk_28988 BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L: earliest 276.8 ps, latest 330.5 ps, skew 53.7 ps
    1 cells swapped, skew 53.7 ps (target 56.0 ps)

Then the repair and the router, from the run's log:

::

    eco: setup 9.89 ps, hold 2.79 ps, 0 slew or capacitance violations
    eco: 28 nets to route again
    [ERROR DRT-1231] Pin u_level_buffers.g_position\[3\].b_write_data_q\[17\]$_DFF_P_/SE does not have access point
    eco: restart 1 routes net8512 again, since the router found no access point on u_level_buffers.g_position\[3\].b_write_data_q\[17\]$_DFF_P_/SE
    eco: the router rewired 3 nets beside the change

The second router pass ended with 0 violations, and the open-net check
found every one of the rerouted and rewired nets joined. The record of
``route-16`` gives the trace of the stop.

Project checks beyond ``make signoff``
--------------------------------------

Run on the release build after it ended:

::

    make check-spares-fault
    FAIL 25 spare islands, planned 26
    FAIL u_lane_b.hmul_odd_weight_q\[10\]$_SDFF_PN1_ of u_lane_b lies 26.7 um from the nearest island, more than 25.0 um
    FAIL u_lane_g.u_hmul_even.s1_carry_row\[25\]$_DFF_P_ of u_lane_g lies 25.2 um from the nearest island, more than 25.0 um
    SPARES FAIL 3                       (the target expects the failure and exits 0)

    make compare-base-faults BASE_DB=build/final/mgu.odb
    self: compared in 33.0 s BASE SAME
    same: compared in 27.6 s BASE SAME
    moved: caught, compared in 28.7 s BASE CHANGED 3 differences
    flipped: caught, compared in 27.5 s BASE CHANGED 3 differences
    resized: caught, compared in 27.9 s BASE CHANGED 3 differences
    flavor: caught, compared in 26.9 s BASE CHANGED 3 differences
    unfilled: caught, compared in 30.3 s BASE CHANGED 2 differences

``tests/flow/clock_report.tcl`` on the final database with the TT and the
FF cell libraries (the report's first line keeps the words "at SS"):

::

    TT: insertion 269.7 ps, earliest 220.3 ps, skew 49.4 ps
    FF: insertion 239.9 ps, earliest 190.8 ps, skew 49.1 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-08 (release 1.0)
     - route-13 (3b565d3)
     - route-17 (release 1.1)
   * - setup at SS, ``func``
     - +5.95 ps
     - +9.81 ps
     - +9.89 ps
   * - hold at FF, TT, SS
     - +3.1, +14.7, +19.3 ps
     - +8.3, +13.2, +12.9 ps
     - +6.1, +16.3, +28.5 ps
   * - insertion and skew at SS (clock report)
     - 337.4, 59.4 ps
     - 335.9, 61.9 ps
     - 330.5, 53.7 ps
   * - clock skew and port skew at SS (sign-off)
     - not recorded here, 29.2 ps
     - 56.8, 34.0 ps
     - 49.2, 29.4 ps
   * - clock-pin slew at TT
     - 56.0 ps
     - 37.1 ps
     - 32.2 ps
   * - wire length
     - 403,175 um
     - 404,189 um
     - 392,226 um
   * - power at TT on the workload, static IR drop
     - 69.9 mW, 1.86%
     - 69.7 mW, 1.86% VDD, 1.72% VSS
     - 69.8 mW, 1.94% VDD, 2.07% VSS
   * - SLVT share
     - 2.03%
     - 2.21%
     - 2.06% (1,812 of 88,143)
   * - placement WNS and TNS (``func``, SS, ideal clocks)
     - +3.49 ps
     - -1.93 ps, -1.93 ps
     - -1.57 ps, -2.45 ps
   * - full build
     - 6,070 s
     - 13,295 s
     - 12,567 s

The worst IR drop points of route-17 are ``hold9531`` at (47.6, 38.3) um
on VSS and the clock leaf buffer ``clkbuf_leaf_23_clk_trunk_28988_regs``
at (25.4, 80.2) um on VDD; in route-13 both were at the SRAM
``u_bank_a2``. The cause of the change was not traced.

The worst setup path at SS is a read of the level buffers' parity register
into decode stage 1, as in route-13 (``route-17/worst_paths.txt``); the
worst hold path at FF runs from ``scan_in[15]`` to a renormalization
register's SI pin.

route-18
--------

Run ``route-18`` took route-16's routed database and SPEF (the routed
database of a clean clone of be9a854, whose stages up to routing equal
6040193's) and ran the ECO stage of 6040193 and everything after it in
``make signoff``. It ended with exit status 0 after 4,179 s for the stages
after the ECO, and with the same verdict. Its ECO extraction is identical
to route-17's but for the date line, and its ``runs/signoff.csv``, its
views as read back, its clock reports at TT and FF, and its spare-cell and
base-layer fault runs give the same figures as route-17's, so the routing
stage repeated exactly at 8 threads.

Files
-----

``route-17/layout.png`` (layout picture), ``route-17/worst_paths.txt``,
``route-17/congestion.txt`` and ``route-17/clock_tree.txt`` were written by
``python3 runs/excerpts.py route-17`` from the build folder of the run.

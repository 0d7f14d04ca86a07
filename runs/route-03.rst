route-03: frozen RTL through the reworked clock tree, stopped at the ECO
=========================================================================

The frozen RTL (commit 8874131) was built from synthesis with the scripts of
commit 5b883b2, at 8 threads, in a build folder of its own. It routed clean,
and the ECO stage stopped on purpose, so no GDS or sign-off came of it. It
decided the slew margin of global-route repair (commit after this run) and
gave the first routed figures of the reworked clock tree.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - hold at FF
     - hold at SS
   * - placement, ideal clocks
     - -7.08 ps
     - -7.08 ps
     -
     -
   * - clock tree, after repair
     - +5.05 ps
     - 0
     - +14.72 ps
     -
   * - global route, after repair
     - +4.71 ps
     - 0
     - +19.34 ps
     - +32.03 ps
   * - routed, extracted (``scan_en`` at 0 for setup)
     - -11.42 ps
     - -25.6 ps
     - +4.85 ps
     - +12.59 ps

* Clock tree: 5,003 hold buffers, 14,592 um2 of cells and SRAMs (61%).
* Global routing: 0 overflow, 527,422 um. Detailed routing: 0 violations,
  389,873 um, 20 min 45 s.

The clock tree script reported, from its own estimate at SS::

    mean register arrival 322.0 ps over 7958 registers, estimated
    u_level_buffers.u_bank_b3.u_ram on the net of delaybuf_16_clk, clock at 314.8 ps, estimated
    u_level_buffers.u_bank_b0.u_ram on the net of delaybuf_16_clk, clock at 340.7 ps, estimated
    249 port registers, 3 more than 30 ps from the mean, 2 moved, 0 beyond 47 ps after

``tests/flow/clock_report.tcl`` on the routed database with its SPEF::

    clk at SS: 7966 sinks (8 SRAM), insertion 322.8 ps at u_renorm.g_carry\[2\].g_vector.x_q\[8\]$_DFF_P_/CLK,
      earliest 249.5 ps at u_lane_g.u_final.s1_near_difference\[14\]$_DFF_P_/CLK, skew 73.3 ps

against 375.1 ps and 106.0 ps in route-02. Both limits (350 and 80 ps) are
met, and the targets of 300 and 60 ps are not.

The setup miss
--------------

The worst path ran from ``u_level_buffers.read_parity_q`` through a BUFx10
driving 99 loads (83.7 fF) into ``u_decode_even.s1_channel1[15]``. The net
met the 320 ps slew limit on global routes, but once routed its far pins saw
350 ps, and the NOR2 behind them took 160 ps::

    99   83.7  110.9   52.7  640.1 ^ place4169/Y (BUFx10_ASAP7_75t_L)
     2    1.1   78.2  160.0  800.2 v _080642_/Y (NOR2x1_ASAP7_75t_L)

The ECO stage buffered the net, inserted one hold buffer and asked the router
for 4 nets. The router rewired four more (``_001636_``, ``clk_trunk_06382``,
``net5974``, ``net16216``), and the stage stopped with::

    Error: eco.tcl, 133 the router rewired 4 nets outside the change: _001636_ clk_trunk_06382 net5974 net16216

The repair on global routes now keeps 20% of the slew and capacitance
limits in hand, so that such a net is split before detailed routing.

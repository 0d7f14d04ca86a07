route-14: the clock trim of the ECO stage on route-13's routed database
========================================================================

The routed database and routing SPEF of run ``route-13`` (commit 3b565d3)
were taken as they were, with every stage up to routing unchanged, and
``make signoff`` at 8 threads ran the ECO stage of 518900c and every stage
after it: extraction, GDS, views, the sign-off command and the project's
checks. The stages before the ECO were not run again, since their inputs'
content was that of route-13. The machine ran two other flow runs beside
it for part of the time. The run is a trial of the trim; the release run
that rebuilds everything from a clean clone is ``route-15``.

Verdict
-------

::

    SIGNOFF PASS mgu: 27 passed; not applicable: lock, frozen, antenna,
          rebuilt, levels, faults, record
    VIEWS PASS FF: 246 ports compared, 11 without timing by design, 0 failed,
          worst optimism 0.06 ps at apb_prdata[21] min
    VIEWS PASS SS: 246 ports compared, 11 without timing by design, 0 failed,
          worst optimism 0.04 ps at apb_prdata[8] min
    checked build/final/mgu.odb: 2057 datapath slots, 8033 flops in 17 chains, 0 failures
    SPARES PASS 1066 cells in 26 islands
    clk at SS: 7966 sinks (8 SRAM), insertion 335.9 ps, earliest 281.1 ps, skew 54.8 ps
    insertion delay 335.9 ps misses the target of 300 ps
    FOURSTATE PASS
    SCAN PASS 17 chains

``make signoff`` ended without an error from any target.

The trim
--------

``build/eco/skew.rpt``, at SS on the routing stage's SPEF:

::

    routed tree at SS: 7966 sinks, earliest 274.3 ps, latest 336.3 ps, skew 61.9 ps
    clkbuf_2_2__f_u_level_buffers.g_position\[2\].read_clk  -> LVT: skew 59.8 ps
    clkbuf_3_6__f_u_renorm.u_square_y.s1_clk                -> LVT: skew 59.5 ps
    clkbuf_2_0__f_u_level_buffers.g_position\[2\].read_clk  -> LVT: skew 59.1 ps
    clkbuf_3_3__f_u_renorm.u_square_y.s1_clk                -> LVT: skew 58.9 ps
    clkbuf_2_3__f_u_level_buffers.g_position\[2\].read_clk  -> LVT: skew 58.7 ps
    clkbuf_0_u_renorm.u_square_y.s1_clk                     -> LVT: skew 58.6 ps
    clkbuf_0_u_level_buffers.g_position\[2\].read_clk       -> LVT: skew 56.3 ps
    clkbuf_0_u_renorm.g_carry\[1\].carry_clk                -> LVT: skew 54.8 ps
    8 cells swapped, skew 54.8 ps (target 56.0 ps)

All eight are BUFx16f cells of the gated trees that route-13 found early;
each swap keeps the cell's outline and pins, so no wire moved. The stage then
went on as in route-13: -12.61 ps of hold at FF on a scan input path, 11 hold
buffers, 22 nets routed again and 3 rewired beside them. The clock report on
the final extraction reads the same 54.8 ps that the stage measured.

Figures against route-13
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-13
     - route-14
   * - setup at SS, ``func`` (sign-off)
     - +9.81 ps
     - +9.81 ps
   * - hold at FF (sign-off)
     - +8.33 ps
     - +8.33 ps
   * - insertion, earliest and skew at SS (``tests/flow/clock_report.tcl``)
     - 335.9, 274.0 and 61.9 ps
     - 335.9, 281.1 and 54.8 ps
   * - the same at TT and FF
     - 275.0, 219.8, 55.1 ps; 245.2, 190.6, 54.6 ps
     - 275.0, 223.5, 51.4 ps; 245.2, 193.1, 52.2 ps
   * - clock skew and port skew at SS (sign-off's own)
     - 56.8 and 34.0 ps
     - 50.3 and 27.5 ps
   * - clock-pin slew at TT (sign-off)
     - 37.05 ps
     - 37.05 ps
   * - power at TT, static IR drop
     - 69.72 mW, 1.862%
     - 69.72 mW, 1.862%

The TT and FF rows come from ``tests/flow/clock_report.tcl`` run with the
TT and FF libraries on the final database and its SPEF.

Not run
-------

* The run reused route-13's stages up to routing, so it is not a release
  run; ``route-15`` rebuilds from a clean clone.

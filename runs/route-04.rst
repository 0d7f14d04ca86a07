route-04: frozen RTL to GDS and the full sign-off run
=====================================================

The frozen RTL (commit 8874131) was built with the scripts of commit bef54a9
at 8 threads in a build folder of its own, from synthesis to GDS and hand-off
views, and ``make signoff`` then ran the sign-off command and the project's
checks. The stages from synthesis to the clock tree are those of route-03,
whose inputs are unchanged; routing was rebuilt with the slew margin. The ECO
stage found nothing to mend and left the routed database as it was.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - hold at FF
     - hold at SS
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
   * - routed, extracted (ECO stage's view)
     - +4.10 ps
     - 0
     - +9.48 ps
     - +21.01 ps
   * - sign-off, ``func``
     - +4.10 ps
     - 0
     - +14.6 ps
     - +26.3 ps
   * - sign-off, ``shift``
     - +377.7 ps
     - 0
     - +14.6 ps
     - +26.3 ps

* Clock tree: 5,003 hold buffers, 14,592 um2 of cells and SRAMs (61%).
* Global routing: 0 overflow, 527,422 um. Detailed routing: 0 violations,
  390,008 um, 19 min 36 s. ``route-04/congestion.txt`` holds the layer table.
* Clock at SS (``tests/flow/clock_report.tcl``, final SPEF): insertion
  323.5 ps, skew 73.1 ps. ``route-04/clock_tree.txt`` holds the tree script's
  report as well.
* Static IR drop: 1.83% on VDD and 1.68% on VSS at 70.2 mW.
* SLVT share 2.34% (2,259 of 96,363 cells); 2,057 of 2,057 datapath
  registers on their slots; 8,033 scan flops in 17 chains (``make
  check-final``).
* The scan shift simulation passed all 17 chains of the final netlist. In
  the ``make signoff`` run it first stopped, because the final netlist holds
  the SLVT clock gates of the tree and fillers that the test's cell models
  lacked; the models and the netlist writer were mended and the test run
  again on the same database.
* The four-state run passed.

``route-04/worst_paths.txt`` holds the worst setup and hold path of ``clk``
in each mode, from the sign-off reports.

Sign-off
--------

::

    PASS  size, placement, grid, design, bench, macros, coverage, lvs, corners,
          routing, gatesim, constrained, exceptions, sdc, drc, mutants, goals
    FAIL  structure, equiv, crossings, power, parasitics, electrical, slack, ir
          each only "nothing fails under the pending row: remove the row";
          every item of these checks passed
    FAIL  clocks       slew/func/TT: 67.494 ps (at most 60), u_output_counter.data_q[22]$_DFF_P_/CLK;
                       7 of 8041 pins over (the same in shift)
    OPEN  rtl          154 of 8308 registers' next states differ from the RTL:
                       u_renorm.u_newton.s2_sum[0] ... ;
                       53 registers of the RTL have no partner: u_renorm.newton_a[69] ...

The pending rows that stood for route-01 are removed from ``signoff/pending``
after this run, so a repeat of the run would report those eight checks as
passed. It has not been repeated.

Open
----

* Clock-pin slew at TT on the tree of the output counter's write-back gate,
  whose 43 registers spread over about 90 um. The 55 ps clock slew limit
  given to the tree's repair at SS changed nothing. A gate cloned per
  cluster of its registers, or a slew repair of that tree after it is built,
  is the next step.
* The rtl check. The registers that differ all lie in renormalization, beside
  RTL registers that synthesis folds away (for example the top bits of
  ``newton_a``), which the check leaves without a partner and so free. The
  synthesized and final netlists are equivalent (``equiv``), and the bench
  passes on the RTL and on the final netlist (``gatesim``), but it is not
  shown that the folded registers alone explain the difference.

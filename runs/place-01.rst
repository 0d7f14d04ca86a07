place-01: trial netlist through placement
=========================================

The first full netlist (RTL of commit 506b110) was taken through synthesis,
floorplan, scan swap, datapath columns, global placement, stitching and
repair with ``make place`` at 8 threads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis
     - 77,387 (plan 51,000), see ``cells_per_unit.txt``
   * - die
     - 190.512 x 119.070 um, 1.6:1, 53.99% starting utilization
   * - utilization after repair
     - 62%
   * - global placement overflow at the last timing-driven step
     - 0.192
   * - WNS / TNS at SS, func, ideal clocks
     - -179.9 ps / -92.9 ns
   * - scan
     - 7,089 SDFH flops in 17 chains, 6 synchronizer flops unscanned

Diagnosis
---------

The violating endpoints sit in the lanes and the renormalization (about 900
endpoints within 180 ps), plus two smaller groups::

    u_lane_r         -179.9   161
    u_renorm         -179.5   167
    u_registers      -168.2    29
    res_* ports       -36.0    56

* Lanes and renormalization share the rounded add and multiply. The add's
  second stage held the add, the round and the leading-zero normalize in
  series, and the multiply's first stage held the whole partial-product tree
  and its final add. The worst path started at the lane tag register in the
  level buffers, which selected the weights in front of the partial products
  of all four lanes.
* ``u_registers.regions_q`` was reached from ``res_ready`` at the east edge
  through the 32-bit REGIONS increment at the far corner.
* The result port gating used the core reset tree, which put its buffers on
  every ``res_*`` output path.

Fix
---

* The add and multiply were rebalanced (exponent-only swap and near-path
  differences in the add's first stage, rounding by injection in both second
  stages), and each lane registers its selected weights from a tag one clock
  ahead. Unit delays alone at SS: add 811/1,016 ps to 592/660 ps, multiply
  887/804 ps to 712/680 ps.
* The level 5 beat is registered at the port before it reaches REGIONS, and
  the result port has a reset synchronizer of its own.

Not checked in this run: clock tree, routing, hold, the shift mode.

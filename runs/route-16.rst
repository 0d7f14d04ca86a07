route-16: the clock trim and the faster global placement from a clean clone, stopped in the ECO stage
======================================================================================================

Commit be9a854 (the clock trim of 518900c and the synthesis buffers taken
out before global placement) was cloned into an empty folder with an empty
build folder, and ``make signoff`` ran at 8 threads. For most of the time
run ``route-15`` (a clean clone of 518900c, the trim alone) ran beside it;
route-15 was stopped in detailed routing to free the machine once route-16
had routed, and is not recorded further.

Route-16 built to a routed database and stopped in the ECO stage after
7,281 s: the router, routing the ECO's changed nets, stopped with

::

    [ERROR DRT-1231] Pin u_level_buffers.g_position\[3\].b_write_data_q\[17\]$_DFF_P_/SE
          does not have access point

The ECO stage was run again from the same routed database with the
padding of 183c6bc (new and resized cells one site clear of their
neighbours), and stopped on the same pin after 1,141 s. A copy of that
stage, run to its detailed placement (not committed), showed that no cell
within 3 um of the flip-flop along its row, or in the rows above and below,
was new, moved or resized after the repair, and that the pin's net (the
scan enable leaf ``net8512``, 51 SE pins and its driver) kept its wires and
is not among the nets routed again. The padding was therefore reverted
(1823326). A third copy of the stage with the trim turned off (its target
set to 100 ps, so no swap; not committed) stopped on the same pin after
its repair (30 nets to route again, routed estimate +9.90 ps of setup and
+4.17 ps of hold), so the trim is not the cause either. The cause is not
known: the routing stage's own router found an access point for the same
pin in the same placement. The ECO stages of route-13 and route-14 routed
again without this error.

Figures up to the ECO
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-13
     - route-16
   * - global placement stage
     - 35 minutes
     - 6.9 minutes (6,716 synthesis buffers taken out)
   * - WNS and TNS after the place stage (``func``, SS, ideal clocks)
     - -1.93 ps, -1.93 ps
     - -1.57 ps, -2.45 ps
   * - design area with the SRAMs, place stage and after the tree
     - 13,777 um2 (57%), 14,382 um2 (60%)
     - 13,603 um2 (56%), 14,201 um2 (59%)
   * - tree stage, estimated: setup, hold
     - +5.03 ps, not recorded here
     - +5.17 ps, +9.91 ps
   * - global route: overflow, wire length
     - 0
     - 0, 530,016 um
   * - detailed route: violations, wire length
     - 0, 404,189 um (after the ECO)
     - 0, 392,196 um
   * - routed estimate at the ECO: setup at SS, hold
     - +9.82 ps, -12.61 ps
     - +9.89 ps, +2.79 ps
   * - skew at SS on the routing stage's SPEF, before and after the trim
     - 61.9 ps (route-14: 54.8 ps after eight swaps)
     - 58.0 ps; 53.7 ps after one swap (``clkbuf_0_clk_trunk_28988`` to LVT)

The stage times of route-16 were read from the dates of the stage
databases; the run shared the machine with route-15.

Not run
-------

Everything after the ECO stage: extraction, GDS, views, the sign-off
command and the project's checks. No figure of route-16 is a sign-off
figure.

The stop, traced further
------------------------

A copy of the ECO stage's database after its detailed placement (not
committed) was read into OpenROAD, and ``pin_access`` was run on it as the
router runs it: 92,014 instances, 412 unique, no pin of a unique instance
without an access point, the same counts as the routing stage's own pin
access. The flip-flop's preferred access points came out as the routing
stage had stored them in the routed database, the SE pin's at (1.215,
0.045) um from the cell origin on M1. The net's routed wire, read with
OpenDB's wire decoder, meets the SE pin not there but on M2, at the left
end of the pin's M2 shape, x = 35.905 um, 5 nm left of the global routing
cell edge at x = 35.910 um (a multiple of the 0.570 um cell), while the
access point lies at x = 36.909 um, one micrometre right of that edge. The
likely reading is that the router met the pin in a routing window that
holds the end of the wire but not the pin's access point; this rests on the
coordinates above, not on the router's source, which is not on the
machine.

Commit 6040193 makes the ECO stage catch DRT-1231, route the named pin's
net again from its global route, and start the router again, at most four
times. On route-16's routed database the stage restarted once
(``net8512``), routed to 0 violations and passed its open-net check; the
rest of ``make signoff`` from that ECO database is run ``route-18``, and a
clean clone of 6040193 is run ``route-17`` (release 1.1).

route-09: first run with spare cells, hold missed at FF
=======================================================

The spare-cell scripts of commit 3a8644a, with the chain re-stitch fix of
4b6c9bd, ran at 8 threads in a build folder that took synthesis, floorplan,
scan and datapath columns from ``route-08``, whose inputs had not changed.
The flow ran from the new spare-cell stage to GDS. The hand-off packaging
stopped because that folder was no git checkout, so the sign-off command
was run by hand without ``--record``. Its verdict:

::

    FAIL  slack   hold/func/FF: -0.000877 ns, scan_in[9] to u_renorm.seed_u[1]$_DFF_P_/SI;
                  2 of 16563 endpoints miss
    FAIL  record  cell_area_um2: 11506, recorded as 11277 (within 226)
    SIGNOFF FAIL mgu (not signed off): 26 passed; failed: slack, record

Every other check passed, DRC, LVS, equiv, rtl and gatesim with the spares
among them. ``tests/flow/check_spares.tcl`` passed on the final database
(1,066 cells in 26 islands, farthest unit register 22.0 um from an island,
40.1 um in an SRAM channel), and the floorplan check passed with 8,033 scan
flops in 17 chains.

Cause and fix
-------------

The first attempt stopped in the tree stage. The re-stitch of the scan
chains by clock leaf took every instance with an SI pin not driven by a QN
for a chain head, so each spare flip-flop, whose SI is tied low, became a
chain of its own, and the script failed on its open output. The re-stitch
now passes do-not-touch instances by (4b6c9bd).

Setup repair ran with ``scan_en`` free. Repair before the tree had built
the ``scan_en`` fan-out as a chain of about 25 slew buffers this time, so
the tree stage began its setup repair with 3,421 failing endpoints (WNS
-140.0 ps at a clock gate's SE, TNS -131 ns) against 183 in route-08, and
the route stage with 2,860, nearly all SE pins. Repair stopped with
functional paths at +1.99 ps on global routes, against +5.17 ps in
route-08. Scan shift runs at 10 ns and sign-off holds ``scan_en`` constant
in both modes, so setup is now repaired in the functional mode at every
stage (4b6c9bd).

The hold miss is a scan input path, as was the worst hold of route-08.
Sign-off counts the port budgets from its own mean clock arrival, and its
worst hold at FF lay 2.6 ps below the ECO stage's worst estimate here (-0.88
against 1.68 ps) and 4.1 ps below in route-08 (3.14 against 7.27 ps). The ECO stage skipped repair because its
estimate was positive. It now mends hold up to 8 ps and setup up to 6 ps
(91a0298).

.. list-table::
   :header-rows: 1

   * - figure
     - route-08
     - route-09
   * - setup at SS, ``func`` (sign-off)
     - +5.95 ps
     - +12.63 ps
   * - hold at FF (sign-off)
     - +3.1 ps
     - -0.88 ps
   * - hold at TT and SS (sign-off)
     - +14.7 and +19.3 ps
     - +3.7 and +4.3 ps
   * - clock-pin slew at TT (sign-off)
     - 56.0 ps
     - 46.5 ps
   * - skew, sign-off's own figure
     - 53.7 ps
     - 59.8 ps
   * - cell area
     - 11,277 um2
     - 11,506 um2
   * - SLVT share
     - 2.03%
     - 3.03%
   * - wire length
     - 403,175 um
     - 404,563 um
   * - static IR drop
     - 1.86%
     - 1.86%

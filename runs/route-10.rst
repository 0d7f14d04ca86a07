route-10: setup repaired in the functional mode, clock-pin slew missed
=====================================================================

The scripts of commit 4b6c9bd, with the ECO stage of 91a0298, ran at 8
threads from the global placement of ``route-09``, whose inputs they share,
to GDS. The hand-off packaging stopped for want of a git checkout, and the
sign-off command was run by hand. It was stopped after 24 of its checks had
reported, with one failure:

::

    FAIL  clocks  slew/func/TT: 72.626 ps (at most 60), u_source_skid.spare_data_q[41]$_DFF_P_/CLK;
                  30 of 8041 pins over

Slack, DRC, LVS, equiv, gatesim, IR drop and the other reported checks
passed. Setup at SS in ``func`` came to +9.8 ps and hold at FF to +2.9 ps on
a source input (``src_data[32]`` to ``u_source_skid.spare_data_q[32]``).
The clock report gave 343.9 ps of insertion and 66.9 ps of skew at SS, the
latest register ``u_source_skid.main_data_q[47]``. The spare-cell check
passed. Run ``route-11``, a clean clone of 91a0298 started as the release
run, carried the same scripts and was stopped in routing once this result
was known.

Cause and fix
-------------

Setup repair in the functional mode worked as intended: the tree stage
began with 220 failing endpoints, none of them an SE pin, against 3,421 in
``route-09``.

The slew miss comes from the port register step of the tree stage. A
register on a port path more than 30 ps from the mean arrival moves to the
clock net nearby whose arrival is closest to the mean, but arrivals are not
estimated again between moves. Here 61 port registers were off the mean,
against none in ``route-08``, and 55 of them went to one leaf of the source
skid buffer's gate, which then drove 65 clock pins. The estimate gave their
slew as 37.8 ps, since it takes clock wires on M5, and extraction 72.6 ps
at TT. A net now takes port registers only while it has at most 24 loads.

The late registers sat under the source skid's main gate. The rebalancing
of branches moved that gate from 23.4 ps before the estimated mean to
11.6 ps after it (320.1 to 355.1 ps against 343.5 ps). Extraction takes
about 50 ps off the mean arrival but only about 11 ps off this short branch
near the trunk's root, so it became the latest branch after routing. A
branch may now cross the mean by at most 5 ps. Both changes are in commit
16887ad.

.. list-table::
   :header-rows: 1

   * - figure
     - route-08
     - route-10
   * - setup at SS, ``func`` (sign-off)
     - +5.95 ps
     - +9.8 ps
   * - hold at FF (sign-off)
     - +3.1 ps
     - +2.9 ps
   * - clock-pin slew at TT (sign-off)
     - 56.0 ps
     - 72.6 ps, failed
   * - insertion and skew at SS (clock report)
     - 337.4 and 59.4 ps
     - 343.9 and 66.9 ps
   * - hold buffers of the ECO stage
     - none (skipped)
     - 61, on 51 endpoints below 8 ps

Runs
====

One row per run of the flow. Timing is at SS in ``func`` with 5% derates and
28 ps uncertainty. Hold is at FF once a clock tree exists. A record of each
run that decided something is in this folder under the run's name.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - design area, cells and SRAMs (um2)
     - record
   * - place-01
     - 506b110
     - placement and repair
     - -179.9
     - -92.9
     - not run
     - 0.192
     - not routed
     - 13,543 (62%)
     - ``place-01.rst``
   * - place-02
     - 29dbeea
     - placement and repair
     - -0.42
     - -0.001
     - not run
     - 0.192
     - not routed
     - 13,453 (56%)
     - ``place-02.rst``
   * - place-03
     - 1aa9020
     - placement and repair
     - -0.42
     - -0.001
     - not run
     - 0.192
     - not routed
     - 13,453 (56%)
     - ``place-02.rst``, Reruns
   * - route-01
     - 46d844a (scripts), place-02 database
     - routing, extraction, GDS, partial sign-off
     - +1.44
     - 0
     - -4.80 (FF), -18.8 in sign-off at SS
     - 0 (global route)
     - 0 (router)
     - 14,621 (61%) after the tree
     - ``route-01.rst``
   * - route-02
     - 3c392de (RTL), 32b477d (back end), cb10e28 (clock tree)
     - routing, ECO, GDS, full sign-off
     - +6.07 (flow mode, after the ECO)
     - 0
     - +8.53 (FF), +21.23 (SS)
     - 0 (global route)
     - 0 (router); sign-off: 1 open net, 4 M4.W.3, 2 Min_Area
     - 11,879 cells (sign-off figure)
     - ``route-02.rst``
   * - route-03
     - 8874131 (RTL), 5b883b2 (scripts)
     - routing; the ECO stage stopped on neighbouring nets rewired
     - -11.42 (routed, before the ECO)
     - -0.026
     - +4.85 (FF), +12.59 (SS)
     - 0 (global route)
     - 0 (router)
     - 14,592 (61%) after the tree
     - ``route-03.rst``
   * - route-04
     - 8874131 (RTL), bef54a9 (scripts)
     - GDS, views, full sign-off (one check fails: clock slew at TT)
     - +4.10
     - 0
     - +14.6 (FF), +26.3 (SS)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 14,592 (61%) after the tree
     - ``route-04.rst``
   * - route-05
     - 0957bde (RTL 999b534), one ``make signoff`` from a clean clone
     - GDS, views, full sign-off (one check fails: rtl)
     - +4.20
     - 0
     - +11.3 (FF), +19.6 (SS)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 14,593 (61%) after the tree
     - ``route-05.rst``
   * - route-06
     - dd3f77b (RTL), one ``make signoff`` from a clean clone
     - GDS, views, full sign-off: SIGNOFF PASS
     - +5.07
     - 0
     - +10.4 (FF), +13.8 (SS)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 14,504 (60%) after the tree
     - ``route-06.rst``
   * - size-01
     - dd3f77b (RTL), synthesis only, operators kept apart
     - cells per operator, ``runs/size_by_operator.py``
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not placed
     - ``size-01.rst``
   * - route-07
     - 7bf4bf2, ``make signoff`` from a clean clone, stopped
     - global route (stopped in detailed routing)
     - +3.16
     - 0
     - +18.46 (FF)
     - 0 (global route)
     - not run
     - 14,493 (60%) after the tree
     - ``route-07.rst``
   * - route-08
     - d244843, one ``make signoff`` from a clean clone (release 1.0)
     - GDS, hand-off views, full sign-off: SIGNOFF PASS
     - +5.95
     - 0
     - +3.1 (FF), +19.3 (SS)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 14,176 (59%) after the tree
     - ``route-08.rst``
   * - route-09
     - 3a8644a with the re-stitch fix of 4b6c9bd, from the datapath stage of route-08
     - GDS, sign-off by hand: FAIL (hold at FF)
     - +12.63
     - 0
     - -0.88 (FF), +4.3 (SS)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 14,372 (60%) after the tree
     - ``route-09.rst``
   * - route-10
     - 4b6c9bd with the ECO stage of 91a0298, from the global placement of route-09
     - GDS, sign-off by hand, stopped: FAIL (clock-pin slew)
     - +9.8
     - 0
     - +2.9 (FF), +13.9 (SS)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 14,369 (60%) after the tree
     - ``route-10.rst``
   * - route-11
     - 91a0298, ``make signoff`` from a clean clone, stopped
     - detailed routing (stopped once route-10 had failed)
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not read
     - ``route-10.rst``
   * - route-12
     - 16887ad, ``make signoff`` from a clean clone
     - detailed routing, cut off when the machine stopped (its build folder and log were lost with it)
     - +4.50 at global route (estimate)
     - not read
     - not reached
     - not read
     - not reached
     - not read
     - none
   * - route-13
     - 3b565d3, one ``make signoff`` from a clean clone (release 1.1)
     - GDS, hand-off views, full sign-off: SIGNOFF PASS
     - +9.81
     - 0
     - +8.3 (FF), +12.9 (SS)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 14,382 (60%) after the tree
     - ``route-13.rst``
   * - route-14
     - 518900c (ECO stage with the clock trim) on the routed database of route-13
     - ECO, GDS, hand-off views, full sign-off: SIGNOFF PASS
     - +9.81
     - 0
     - +8.3 (FF), +13.4 (SS)
     - 0 (global route, route-13)
     - 0 (router), sign-off DRC pass
     - 14,382 (60%) after the tree (route-13)
     - ``route-14.rst``
   * - place-04
     - 3b565d3, global placement only, timed, on route-13's spare-cell database
     - global placement (2,074 s)
     - not timed
     - not timed
     - not run
     - not read
     - not routed
     - not read
     - ``place-04.rst``
   * - place-05
     - be9a854 (synthesis buffers taken out), global placement and placement on route-13's spare-cell database, 6 threads
     - placement and repair (global placement 483 s)
     - -1.57
     - -0.002
     - not run
     - not read
     - not routed
     - 13,603 (56%)
     - ``place-04.rst``
   * - route-15
     - 518900c, ``make signoff`` from a clean clone, stopped
     - detailed routing (stopped to free the machine for route-16)
     - not reached
     - not reached
     - not reached
     - not read
     - not reached
     - not read
     - ``route-16.rst``
   * - route-16
     - be9a854, ``make signoff`` from a clean clone; the ECO stage run again with 183c6bc
     - detailed routing; the ECO stage stopped twice on a pin without an access point (DRT-1231)
     - +9.89 (routed estimate)
     - not read
     - +2.79 (routed estimate)
     - 0 (global route)
     - 0 (router, before the ECO)
     - 14,201 (59%) after the tree
     - ``route-16.rst``
   * - route-17
     - 6040193 (release 1.1), ``make signoff`` from a clean clone with an empty build folder, 8 threads
     - sign-off: SIGNOFF PASS, 27 passed, and 28 with --release; the ECO router restarted once (DRT-1231)
     - +9.89
     - 0
     - +6.1 (FF), +28.5 (SS)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 14,201 (59%) after the tree
     - ``route-17.rst``, ``release-1.1.rst``
   * - route-18
     - 6040193, the ECO stage and everything after it on route-16's routed database
     - sign-off: SIGNOFF PASS, 27 passed; every figure as in route-17
     - +9.89
     - 0
     - +6.1 (FF), +28.5 (SS)
     - 0 (global route, route-16)
     - 0 (router), sign-off DRC pass
     - 14,201 (59%) after the tree (route-16)
     - ``route-17.rst``
   * - eco-01
     - 7b019dd without the via stacks, on a copy of route-17's build
     - sign-off of the ECO: SIGNOFF PASS, 29 passed
     - +9.89
     - 0
     - +6.1 (FF), +28.5 (SS)
     - 0 (global route, route-16)
     - 0 (router), sign-off DRC pass
     - 14,201 (59%), no cell changed
     - ``eco-02.rst``
   * - eco-02
     - 7b019dd on a copy of route-17's build; floorplan check of 816ca31
     - sign-off of the ECO: SIGNOFF PASS, 29 passed; floorplan check failed on the chain count, mended in 816ca31
     - +9.89
     - 0
     - +5.1 (FF), +28.5 (SS)
     - 0 (global route, route-16)
     - 0 (router), sign-off DRC pass
     - 14,201 (59%), no cell changed
     - ``eco-02.rst``
   * - route-19
     - cc19e1e, ``make signoff`` from a clean clone with an empty build folder, 8 threads
     - sign-off of releases 1.1 and 1.2: SIGNOFF PASS, 27 and 28 passed; released checksum rebuilt; every figure as in route-17 and eco-02
     - +9.89
     - 0
     - +6.1 (1.1), +5.1 (1.2) (FF); +28.5 (SS)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 14,201 (59%) after the tree
     - ``release-1.2.rst``
   * - route-20
     - f41f8a3 (release 1.2), ``make signoff`` from a clean clone with an empty build folder, 8 threads
     - sign-off of releases 1.1 and 1.2: SIGNOFF PASS, 27 and 28 passed; --release on the build: 29 (mgu_n1) and 28 (mgu) passed; released checksum rebuilt
     - +9.89
     - 0
     - +6.1 (1.1), +5.1 (1.2) (FF); +28.5 (SS)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 14,201 (59%) after the tree
     - ``release-1.2.rst``

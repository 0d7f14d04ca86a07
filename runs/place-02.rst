place-02: rebalanced arithmetic through placement
=================================================

The RTL of commit 29dbeea (rebalanced add and multiply, weights selected a
clock ahead, REGIONS pulse and result-port reset at the port) was taken
through ``make place`` at 8 threads, from synthesis on.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - place-01
     - place-02
   * - cells after synthesis
     - 77,387
     - 85,602
   * - cells after repair (no taps)
     - not counted
     - 82,400
   * - die (um)
     - 190.5 x 119.1
     - 198.7 x 124.2
   * - design area, cells and SRAMs (um2)
     - 13,543 (62%)
     - 13,453 (56%)
   * - WNS at SS, func, ideal clocks (ps)
     - -179.9
     - -0.42
   * - TNS (ps)
     - -92,948
     - -0.82
   * - SLVT cells
     - not counted
     - 22 (0.03%)
   * - datapath registers on their slots
     - 1,693
     - 2,057
   * - scan flops in 17 chains
     - 7,089
     - 7,972

The two remaining violations (-0.42 and -0.40 ps) end in the encode stage's
registered sRGB table codes, from the renormalization's last product
through the table. ``make check`` (floorplan and scan targets) passed with 0
failures, and ``signoff run --early`` on the placed database passed lock,
placement (taps), constrained, exceptions and sdc.

The check first failed on this run, because the new result-port reset
synchronizer was missing from its list of unscanned flops::

    FAIL flip-flop u_result_reset_sync.stage1_q$_DFF_PN0_ is not a scan flop

The list was extended, and the scan swap script keeps the same four
synchronizers out of the chains.

Notes
-----

* Global placement stopped at an overflow of 0.192 in its last
  timing-driven step. Global routing has not been run, so routing overflow is
  not known yet.
* The timing-driven placement reported a worst slack of -2.5 ns at its
  internal steps, before repair. Those paths were not read. A likely source is
  ``scan_en``, which the flow times at the core period to the unbuffered
  scan-enable pins because it leaves ``scan_en`` free.
* The lanes grew by 8,000 cells with the rebalanced arithmetic.

Scan stitching fault
--------------------

The scan shift simulation (``make scan-shift``) on this run's first database
left every odd-length chain unknown at ``scan_out``::

    SCAN chain 0 flushed to x, expected 1
    SCAN FAIL 29961 errors

The stitcher had moved each ``scan_out`` port to a new net and left the
synthesized tie-off buffer driving a net of the port's name, so the written
netlist had two drivers on every scan output. The stitcher now removes the
tie-off drivers and keeps the port's net, and the floorplan check fails a
scan output on a net of another name. The placement was rerun with the fix
(same WNS and TNS), and all 17 chains then shifted a random pattern::

    SCAN PASS 17 chains

Reruns
------

place-03 repeats place-02 with two flow fixes and gives the same timing.
Buffers added by timing repair had no supply connection, which
check_power_grid does not see (it judges the grid's shapes)::

    unconnected supply pin wire6281/VDD
    unconnected supply pin rebuffer6285/VSS

The placement stage now runs global_connect after repair and stops on any
supply pin that is not on VDD or VSS. A clean clone ran .ci/run with an
empty HOME in 28 min 15 s on a loaded machine: bench 12 of 12, mutants pass,
four-state pass, --early pass, floorplan check 0 failures.

Not checked in this run: clock tree, routing, hold at FF, the shift mode.

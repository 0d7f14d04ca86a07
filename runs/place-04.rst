place-04 and place-05: where global placement spends its time
=============================================================

Run ``route-13`` spent 35 minutes in global placement on this machine
(single stage, 8 threads), against about 18 minutes for the same stage in
earlier runs on another machine, and CI, which stops there, took 2,779 s
against 1,395 s before.

place-04
--------

The global placement stage of 3b565d3 was run again on route-13's database
of the spare-cell stage, at 8 threads, with a time stamp on every log line.
It took 2,074 s:

* initial placement and Nesterov iterations to overflow 0.63: 50 s;
* first timing-driven step: repair_design 41 s, then the resizer rebuilt
  the buffer trees of all 79,202 driver pins in 1,650 s on one thread,
  removing 6,731 buffers and inserting 2,002;
* second timing-driven step at overflow 0.19: 98 s, of which the same
  rebuild took 55 s;
* the remaining iterations and the scan stitching: under 10 s.

The synthesized netlist holds 6,770 BUFx2 cells from the mapper and from
joining nets. Holding ``scan_en`` at 0 during the placement (a trial, not
kept) left the rebuild's progress identical, so the scan enable tree is not
the cause; with ``-keep_resize_below_overflow 0`` the step runs in virtual
mode and the rebuild still took 1,650 s (a trial, stopped after that step).

place-05
--------

The stage of be9a854 takes out the 6,716 synthesis buffers that touch no
port, in one ``remove_buffers`` call, before the placer; the 54 that touch a
port stay. A first trial passed the names as one list, which the command
reads as none and so removed every buffer: all scan outputs then joined one
net and placement read -692 ps. Run on the same spare-cell database at 6
threads, beside two other runs:

.. list-table::
   :header-rows: 1

   * - figure
     - route-13 (place stage)
     - place-05
   * - global placement
     - 2,074 s (place-04)
     - 483 s (the trial that removed every buffer took 275 s, with less
       load on the machine)
   * - first rebuild of the buffer trees
     - 1,650 s
     - 33 s
   * - cell area at the end of global placement (the placer's count)
     - 11,012 um2
     - 10,828 um2
   * - endpoints failing before setup repair, place stage
     - 3
     - 17
   * - WNS and TNS after the place stage (``func``, SS, ideal clocks)
     - -1.93 ps, -1.93 ps
     - -1.57 ps, -2.45 ps
   * - design area with the SRAMs
     - 13,777 um2 (57%)
     - 13,603 um2 (56%)

The thread counts differ between the two columns, so the placements are not
the same as a run at 8 threads would give; the figures judge the change at
placement only. Run ``route-16`` carries it through sign-off from a clean
clone.

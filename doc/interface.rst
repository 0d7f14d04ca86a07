MGU interface
=============

This note gives what is seen at the MGU's ports and registers, in enough detail
to verify the block from its pins. The arithmetic, the register fields and the
reset rules are in the MGU specification. Where two requests can meet on one
address or resource, the outcome is given, or the order is stated to be free.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``src_valid``
     - in
     - 1
     - ``clk``
     - source beat valid
   * - ``src_ready``
     - out
     - 1
     - ``clk``
     - source beat accepted when high with ``src_valid``
   * - ``src_data``
     - in
     - 64
     - ``clk``
     - texel 2k in bits 31:0, texel 2k+1 in bits 63:32
   * - ``src_last``
     - in
     - 1
     - ``clk``
     - expected with the 512th beat of a region
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result beat valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - result beat taken when high with ``res_valid``
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - texel 2k in bits 31:0, texel 2k+1 in bits 63:32; level 5 in bits 31:0
   * - ``res_level``
     - out
     - 3
     - ``clk``
     - level of the beat, 1 to 5
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - last beat of a level
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer failed, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 17
     - both
     - chain inputs (bit 16 on ``pclk``), 0 in functional use
   * - ``scan_out``
     - out
     - 17
     - both
     - chain outputs, 0 in the RTL

All inputs are sampled on the rising edge of their clock. ``scan_en`` and
``scan_in`` must be 0 in functional use.

Streams
-------

Both streams transfer a beat on a rising ``clk`` edge at which valid and ready
are both high. The MGU holds ``res_valid``, ``res_data``, ``res_level`` and
``res_last`` stable from the clock in which ``res_valid`` rises until the beat
is taken. While ``res_valid`` is low, ``res_data``, ``res_level`` and
``res_last`` are 0. The source must hold ``src_valid``, ``src_data`` and
``src_last`` stable until its beat is accepted. ``src_ready`` and
``res_valid`` come straight from flip-flops, gated only by the core reset, and
``res_ready`` may change in any clock without loss or duplication of a beat.

Source
~~~~~~

A region is 512 beats, counted from the first beat after reset or after the
previous region's 512th beat. Row y of level 0 is beats 16y to 16y + 15.
``src_ready`` is low only while ``rst_n`` is low, while CTRL.ENABLE is 0, and
while the level buffer still holds a region whose last level has not been
read.
Up to two beats of the next region can be accepted before that happens.
``src_last`` is only checked (STATUS.LAST_EARLY and STATUS.LAST_MISSING) and
never changes the framing.

Results
~~~~~~~

Each region gives 171 beats: level 1 (128 beats), level 2 (32), level 3 (8),
level 4 (2) and level 5 (1), each level in raster order. ``res_last`` is high
on the last beat of each level. The level 5 beat holds its texel in bits 31:0
and 0 in bits 63:32. Results leave in region order.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A region whose first beat is offered to an idle engine, with ``src_valid``
and ``res_ready`` held high during the region, takes at most 1,500 clocks with
the box kernel and 3,500 with Kaiser, from its first accepted source beat to
its last accepted result beat. Back to back, the skid buffer can accept the
next region's first beats while the previous region still runs, so that
interval then also holds part of the previous region's tail. In a stream
with ``src_valid`` and ``res_ready`` held high, regions end at most 1,500
clocks apart with the box kernel and 3,500 with Kaiser.

The pipeline latency L (MGU specification, Latency) is seen at the pins as
follows. With no result beat waiting and ``res_ready`` held high from before
the first level 4 texel is written, let t4 be the clock edge at which a
region's last level 4 beat is taken and t5 the edge at which its level 5 beat
is taken. Then t5 - t4 = L + K, where K is the number
of reads of one output: 2 for the box kernel and 8 for Kaiser. The level 5
reads cannot start before the level 4 texel (1, 1) is written, the first one
follows that write by one clock, and each result beat is taken two clocks
after its write. At L = 34 the interval is 36 clocks (box) and 42 (Kaiser).

APB
---

The bridge is an APB3 slave with wait states. ``apb_pready`` stays low in the
access phase until the core has done the access, typically four to six
``pclk`` cycles. ``apb_pslverr`` is valid with ``apb_pready``. A transfer that
completes with ``apb_pslverr`` has no effect, and a read that completes so
returns 0. ``apb_prdata`` holds its value between transfers and changes only
in the clock in which ``apb_pready`` rises. The register map is in the MGU
specification, Registers.

Settings and regions
~~~~~~~~~~~~~~~~~~~~

* A CTRL write that completes before a region's first beat is accepted applies
  to that region.
* A CTRL write whose setup phase starts after a region's first beat is
  accepted applies to later regions only, although the region's first read
  comes later.
* For a CTRL write in between, the order is free: the region uses either the
  whole previous committed set or the whole new one, never a mix.
* A WEIGHTS write takes effect only at the next CTRL write.
* To change settings between regions, the source holds the next region's
  first beat until the CTRL write has completed.
* CTRL.ENABLE = 0 holds ``src_ready`` low from the clock after the write
  reaches the core. Beats already accepted are processed, and a region cut
  short continues when ENABLE is set again.

Status
~~~~~~

* LAST_EARLY and LAST_MISSING are set when the faulty beat is written into
  the level buffer. A beat can wait in the skid buffer until the previous
  region has left buffer A. If a write of 1 clears a flag in the same clock as
  the flag is set again, the flag stays set.
* REGIONS counts level 5 beats taken at the result port. A read that meets an
  increment returns either value.
* DONE (release 1.2) is set in the clock in which REGIONS counts a region and
  stays set until software writes 1 to bit 10, so it shows that at least one
  region has ended since it was last cleared. A read that reaches the core
  in the clock that counts a region returns DONE and REGIONS from before
  that clock, and the next read returns both counted. A clear that meets
  a new region's count leaves DONE set, as for the other flags. A region
  that ends between a read that returns DONE = 1 and the clear leaves DONE
  cleared.
* To wait for the end of regions, software polls STATUS until DONE is 1,
  writes 0x400 to clear it, then reads REGIONS, which counts every region
  ended so far. BUSY is not suited to this with back-to-back regions,
  because the next region's beats are written before the last level 5 beat
  leaves, so BUSY stays 1 from one region into the next.
* STALLS counts clocks in which the engine held an output for want of a
  result FIFO credit. With ``res_ready`` held high it stays 0.

Resets
------

Both resets are asynchronous and active low, and each must be held low for at
least 10 ns (two ``pclk`` cycles), and for at least two ``pclk`` cycles and ten
``clk`` cycles while a clock runs slower than rated.

.. list-table::
   :header-rows: 1

   * - case
     - seen at the ports
   * - ``rst_n`` low
     - ``src_ready`` and ``res_valid`` fall at once, ``res_data``, ``res_level``
       and ``res_last`` are 0. The region in progress and all queued results
       are lost. Every register returns to 0, so CTRL.ENABLE must be written
       again before ``src_ready`` rises.
   * - ``rst_n`` rises
     - The core leaves reset within three ``clk`` cycles, and the bridge sees it
       within three ``pclk`` cycles. An APB transfer whose access phase falls
       in that window completes either normally or with ``apb_pslverr``
       (order free). A source beat offered in the first clock after the reset
       is not accepted, because CTRL.ENABLE is 0.
   * - ``rst_n`` low during an APB transfer
     - The transfer completes with ``apb_pslverr``, or normally if the core's
       acknowledge had already reached the bridge (order free). A completed
       write is then cleared by the reset.
   * - ``presetn`` low
     - ``apb_pready`` and ``apb_pslverr`` are low from the first ``pclk`` edge
       after ``presetn`` falls. The core and both streams
       run on, and the region in progress completes correctly.
   * - ``presetn`` low during an APB transfer
     - The transfer is dropped. A write whose request had reached the core
       takes effect, otherwise not (order free).
   * - ``presetn`` rises
     - The first transfer may start in any ``pclk`` cycle, that in which
       ``presetn`` rises included, and completes normally. It waits until the core's acknowledge of any older transfer
       is seen low.
   * - both low
     - As ``rst_n`` low, with the bridge reset as well.

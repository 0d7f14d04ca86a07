MGU integration notes
=====================

The MGU is a hard macro of one copy engine. These notes list what the copy
engine and the chip must provide around it. Port timing and behaviour are in
the MGU interface note.

Clocks and resets
-----------------

* ``clk`` (943 ps) and ``pclk`` (5 ns) are asynchronous to each other. Both
  enter at the south-west corner, where the GPU clock spine ends.
* The copy engine's ends of the source and result streams must be reset by
  the same ``rst_n``. A core reset discards the region in progress and every
  queued result, so a stream end that kept running would lose its framing.
* Each reset must be held low for at least 10 ns. ``presetn`` alone leaves a
  region running.
* After ``rst_n`` every register is 0, so software writes the weights and
  then CTRL with ENABLE set before the source can send.

Port budgets
------------

Inputs of the source stream and ``res_ready`` are budgeted at 377 ps after the
clock at the registers, and outputs of the result stream and ``src_ready`` at
424 ps before it, both counted from the mean clock arrival at the registers.
APB ports have 2.5 ns each way on ``pclk``. Every port has a register next to
its pin, so the copy engine sees flip-flop outputs and drives flip-flop
inputs.

Power
-----

* Supply pins are the M9 straps of VDD and VSS. Static drop within the macro
  is held to 3% of each rail, with 3 mW for each SRAM. The chip's own drop
  adds to this, so the budget between the levels must be shared out.
* M8 and M9 are used by the macro's grid. Routing above the macro must keep
  to the chip's layers above M9.

Test
----

Full scan with 17 chains: 16 on ``clk`` and one on ``pclk`` (``scan_in[16]``,
``scan_out[16]``). Every chain inverts its data at each stage. Shift runs both
clocks at 10 ns with ``scan_en`` high. The reset synchronizers are not
scanned, so ``rst_n`` and ``presetn`` must be high during shift.

=======
rx_fifo
=======

``rx_fifo`` takes the samples from the west pins on ``clk_rx`` and hands
them to ``clk_core``. It registers the 25 input pins, writes every valid
sample into an 8-entry asynchronous FIFO and reads the FIFO on the
ungated ``clk_core`` at most once every 4 cycles. The pointers cross as Gray
codes through ``sync_cell`` wrappers, and the read side numbers the samples
it delivers with the raw index. Either reset port resets the write side.
Only ``rst_core_n`` resets the read side, which learns of ``rst_rx_n``
through a synchronizer and is then held cleared.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 60

   * - port
     - dir
     - clock
     - function
   * - ``clk_rx``, ``rst_rx_n``
     - in
     - 
     - sample clock and its raw reset port
   * - ``clk_core``, ``rst_core_n``
     - in
     - 
     - core clock and its raw reset port
   * - ``core_rst_n``
     - in
     - ``clk_core``
     - the core reset after the top's ``reset_sync`` (``u_reset_core``),
       which resets the read side
   * - ``rx_data``
     - in
     - ``clk_rx``
     - {I[11:0], Q[11:0]}
   * - ``rx_valid``
     - in
     - ``clk_rx``
     - ``rx_data`` holds a sample
   * - ``sample_valid``
     - out
     - ``clk_core``
     - pulse, one sample
   * - ``sample_i``, ``sample_q``
     - out
     - ``clk_core``
     - the sample, held until the next one
   * - ``sample_index``
     - out
     - ``clk_core``
     - raw index of the sample, 0 for the first after a reset
   * - ``sample_dropped``
     - out
     - ``clk_core``
     - pulse, one for every sample dropped because the FIFO was full
   * - ``rx_in_reset``
     - out
     - ``clk_core``
     - level, the write side is held by ``rst_rx_n``

Write side
==========

``rx_data`` and ``rx_valid`` are registered on every rising edge of
``clk_rx``. A registered valid sample is written at the next edge, or
dropped when the FIFO is full, and every drop toggles a flag. Full is
judged against the read pointer as synchronized into ``clk_rx``, so it can
be reported up to two ``clk_rx`` cycles before the storage is really full.

Read side
=========

The read side sees the write pointer three ``clk_core`` edges after the
write, two in the ``sync_cell`` and one in a register behind it, and reads a
word only when that pointer differs from its own read pointer. Each read
loads ``sample_i`` and ``sample_q`` and pulses ``sample_valid``. A sample
that meets an idle read side is delivered 3 or 4 ``clk_core`` edges after the
``clk_rx`` edge that writes it, which at the nominal rate is 10.5 to 11.5
``clk_core`` cycles after the edge that registers it. At least 3 idle cycles follow every read, so the read side
takes at most 28.8 Msps and the FIFO never fills at the nominal 15.36 Msps.
Drops only occur when samples arrive faster than that, for example when the
transceiver runs at twice the planned rate. Every toggle of the drop flag
gives one ``sample_dropped`` pulse within four ``clk_core`` cycles of the
drop. ``clk_core`` is more than 7 times faster than ``clk_rx``, so no
toggle is missed.

``sample_index`` is 0 for the first sample after the read side leaves reset
and counts up by one with every sample, wrapping at 2^32.

Crossings
=========

==========================  ===============  ======================================
signal                      direction        crossing
==========================  ===============  ======================================
write pointer, 4-bit Gray   rx to core       four ``sync_cell`` and a register
read pointer, 4-bit Gray    core to rx       four ``sync_cell``
drop flag (toggle)          rx to core       ``sync_cell`` and a register, edge
                                             detected
``u_rx_port_reset`` level   rx to core       ``sync_cell``, ``rx_in_reset``
storage words               rx to core       qualified by the write pointer
``rst_rx_n``                rx               ``reset_sync`` of the write side and
                                             ``u_rx_port_reset``
``rst_core_n``              both             ``u_reset_core`` for the read side,
                                             the write side's ``reset_sync``,
                                             clear of ``u_rx_in_reset``
==========================  ===============  ======================================

The storage words are flip-flops on ``clk_rx`` that are read into
``clk_core`` registers only behind the write pointer, so a word is stable for
at least three ``clk_core`` cycles before it is taken. These paths and the
inputs of the synchronizers need a maximum delay of one ``clk_core`` period,
the specification's limit for crossings.

Resets
======

Either reset port asserts the reset of the write side asynchronously, and
the write side leaves reset on the second rising ``clk_rx`` edge after both
ports are high. The read side is reset asynchronously by ``rst_core_n``
alone, through the core's own ``reset_sync`` (``core_rst_n``), and leaves
reset on the second rising ``clk_core`` edge after it. A second
``reset_sync`` of ``rst_core_n`` inside the FIFO would be merged with the
core's by synthesis. No ``clk_core`` register is cleared by ``rst_rx_n``.

A second ``reset_sync`` on ``clk_rx`` (``u_rx_port_reset``) is cleared by
``rst_rx_n`` alone, and its output, inverted, crosses to ``clk_core``
through the ``sync_cell`` ``u_rx_in_reset`` as ``rx_in_reset``. The
indication therefore lasts from the assertion of ``rst_rx_n`` until the
second ``clk_rx`` edge after its release, however short the pulse.
``u_rx_in_reset`` is cleared by ``rst_core_n`` alone, so a core reset alone
leaves ``rx_in_reset`` low. While ``rx_in_reset`` is high the read side is
held cleared on every ``clk_core`` edge: the read pointer and cooldown are
0, ``sample_index`` is all ones, no sample is read, and ``drop_seen``
follows the synchronized toggle without a ``sample_dropped`` pulse.
``sample_i`` and ``sample_q`` keep their values.

A receive reset clears the write pointer and the drop toggle at the moment
the indication rises, and several pointer bits can change at once. The
pointer and the toggle take one ``clk_core`` stage more than
``rx_in_reset``. Whichever way the first stages resolve, a value captured in
mid-change on edge n leaves the pointer register on edge n + 2 at the
earliest, and ``rx_in_reset``, whose first stage sees the change no later
than edge n + 1, is high from edge n + 2 at the latest, so the held read
side never takes that value for a sample or a drop. This holds as long as
the indication changes no later than one ``clk_core`` period after the
pointer. Both are cleared from the same port, and the pointer also passes
the gate that combines the two ports and the write side's reset tree.
Samples that were already visible to the read side can still be delivered on
the first two edges after the assertion, before ``rx_in_reset`` rises.

In the release order the write side leaves reset on the same ``clk_rx``
edge as ``u_rx_port_reset``, and ``rx_in_reset`` falls two or three
``clk_core`` edges later. The first sample is written two ``clk_rx`` edges
after that release and reaches the read side three ``clk_core`` edges after
the write. By then the read side has been released with its pointer equal
to the cleared write pointer, and its first sample gets index 0. The held
read side clears its own pointer within three ``clk_core`` edges of the
assertion. The write side's read-pointer synchronizer first samples it on the
third ``clk_rx`` edge after the release, at least two ``clk_rx`` cycles after
the assertion, so the jump is never seen in mid-change.

=========================  ====================================================
event                      result
=========================  ====================================================
``rst_rx_n`` alone         write side reset, ``rx_in_reset`` high and the read
                           side held from the second ``clk_core`` edge
``rst_core_n`` alone       both sides reset, ``rx_in_reset`` low
release of both ports      the write side takes samples from the third rising
                           ``clk_rx`` edge, the read side reads from the third
                           rising ``clk_core`` edge after ``rst_core_n`` and
                           after ``rx_in_reset`` falls, ``sample_index``
                           restarts
=========================  ====================================================

Samples at the first two rising ``clk_rx`` edges after the release are
ignored, because the input registers are still held. Samples in the FIFO or
in the input registers at a reset are lost without a ``sample_dropped``
pulse. The core side treats the loss as a stream break, which it sees
through ``rx_in_reset`` or its own reset.

Implementation
==============

Synthesized alone with the slow-corner library of the PDK, the unit is
about 1,020 cells and 23,800 um2, of which 327 are flip-flops (192 of them
the storage).

Verification
============

The testbench in ``tests/unit/rx_fifo`` (``make -C tests/unit/rx_fifo``)
runs ``clk_rx`` at 65.104 ns and ``clk_core`` at 8.680 ns with a random
phase, and puts a sequence number into every sample. In the first part,
samples arrive on every ``clk_rx`` cycle or at random, and either reset,
both resets overlapping, or pulses shorter than a clock period hit in
mid-traffic, and then ``rst_rx_n`` is asserted at 18 phases across the
``clk_core`` cycle, the last 50 ps before an edge. The second part runs
``clk_rx`` at twice its rate with no reset, so that the reads fall behind,
and checks that the accepted samples equal the delivered ones plus the
``sample_dropped`` pulses. The third part combines that rate with resets.
Throughout, the testbench checks that every delivered sample was accepted,
that none is repeated or out of order, that the first sample after each
reset is the one taken at the third ``clk_rx`` edge after the release, that
``sample_index`` restarts at 0 and counts by one, that reads are at least 4
cycles apart, and the level of ``rx_in_reset``. Outside a core reset no
core-side output may change except on a rising ``clk_core`` edge, and no
pulse may appear in a core reset or once the read side has seen
``rx_in_reset``. A write pointer that a receive reset returns to 0 must
reach the read side at least one cycle after ``rx_in_reset`` rose, which
fails when the extra pointer stage is removed. No drop may occur at the
nominal rate. The testbench prints the delivery time of the first part.

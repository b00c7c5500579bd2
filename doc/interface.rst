=====================================
Pulasan-SLSS interface
=====================================

The block ``slss`` receives 12-bit I/Q samples on ``clk_rx``, searches them
for the sidelink synchronization signals and returns each decoded broadcast
channel as a two-beat result on the east stream. Software controls it through
an AXI4-Lite slave on ``clk_axi``. Everything below is observable at the
ports and registers, and a testbench can check the block from this document
alone.

A raw sample is a sample that the receive FIFO delivers to ``clk_core``. Raw
samples are counted from 0 after every reset of the receive path. The
decimated index of a sample is its raw index divided by 8. One millisecond is
15,360 raw samples.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 115.2 MHz
   * - ``clk_axi``
     - in
     - 1
     -
     - ``clk_core`` divided by 2 outside the block, rising edges aligned
       with every other rising edge of ``clk_core``
   * - ``clk_rx``
     - in
     - 1
     -
     - sample clock, 15.36 MHz, running continuously, asynchronous to
       ``clk_core``
   * - ``clk_scan``
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``rst_rx_n``
     - in
     - 1
     - async
     - receive path reset, active low
   * - ``test_mode``
     - in
     - 1
     -
     - 1 clocks every register from ``clk_scan``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also opens every regional clock gate
   * - ``scan_in``
     - in
     - 8
     - ``clk_scan``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_scan``
     - scan chain outputs, held at 0 in the RTL; in the netlist each shows
       the last flip-flop of its chain, which has no value while ``scan_en``
       is low
   * - ``rx_data``
     - in
     - 24
     - ``clk_rx``
     - {I[11:0], Q[11:0]}, two's complement
   * - ``rx_valid``
     - in
     - 1
     - ``clk_rx``
     - ``rx_data`` holds a sample
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``clk_axi``
     - write byte address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``clk_axi``
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``clk_axi``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``clk_axi``
     - write byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``clk_axi``
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``clk_axi``
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``clk_axi``
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``clk_axi``
     - read byte address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``clk_axi``
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``clk_axi``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``clk_axi``
     - read response, OKAY (0) or SLVERR (2)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``clk_axi``
     - read data handshake
   * - ``res_tdata``
     - out
     - 64
     - ``clk_core``
     - result beat
   * - ``res_tvalid``, ``res_tready``
     - out, in
     - 1, 1
     - ``clk_core``
     - result handshake
   * - ``res_tlast``
     - out
     - 1
     - ``clk_core``
     - high on the second beat of a result
   * - ``sf_strobe``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse when a confirmed sync subframe has been stored

Every AXI and result output comes straight from a flip-flop, and no input
reaches an output in the same cycle. A sample is taken on every rising edge of
``clk_rx`` with ``rx_valid`` high.

Registers
=========

Addresses are byte addresses. Bits [1:0] of the address are ignored, so every
access is to a whole 32-bit word. Addresses from 0x040 to 0x0FC and from
0x10C to 0xFFC are unmapped. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 8 14 42

   * - address
     - register
     - side
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - AXI
     - RO
     - 0x534C_0305
     - [31:16] 0x534C, [15:12] metal revision, [11:8] all-layer revision,
       [7:0] ``BIN_LANES`` (5 as built), see below
   * - 0x004
     - ``CTRL``
     - AXI
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x008
     - ``WINDOW_PERIOD``
     - AXI
     - RW
     - 160
     - [7:0] period of the sync windows in ms, must not be 0
   * - 0x00C
     - ``WINDOW_LENGTH``
     - AXI
     - RW
     - 3
     - [3:0] length of a sync window in ms, must not be 0
   * - 0x010
     - ``SEARCH_THRESHOLD``
     - AXI
     - RW
     - 0x2000
     - [15:0] threshold on the search's normalized metric
   * - 0x014
     - ``SEARCH_SHIFT``
     - AXI
     - RW
     - 0
     - [3:0] extra right shift of the 4-bit search samples
   * - 0x018
     - ``EMPTY_WINDOWS``
     - AXI
     - RW
     - 3
     - [3:0] consecutive empty windows before the return to acquisition
   * - 0x01C
     - ``COMMAND``
     - AXI
     - WO
     - 0
     - [0] ``CLEAR_STATUS``, [1] ``CLEAR_COUNTERS``, reads 0
   * - 0x020
     - ``STATUS``
     - core
     - RO
     - 0
     - sticky and live state, see below
   * - 0x024
     - ``CONFIRM_COUNT``
     - core
     - RO
     - 0
     - [15:0] accepted confirmations, [31:16] dropped confirmations
   * - 0x028
     - ``RESULT_COUNT``
     - core
     - RO
     - 0
     - [15:0] results sent, [31:16] results dropped
   * - 0x02C
     - ``ERROR_COUNT``
     - core
     - RO
     - 0
     - [15:0] aborted subframes, [31:16] samples dropped by the receive FIFO
   * - 0x030
     - ``LAST_HEADER_LO``
     - core
     - RO
     - 0
     - header beat of the last result, bits [31:0]
   * - 0x034
     - ``LAST_HEADER_HI``
     - core
     - RO
     - 0
     - header beat of the last result, bits [63:32]
   * - 0x038
     - ``LAST_PAYLOAD_LO``
     - core
     - RO
     - 0
     - payload beat of the last result, bits [31:0]
   * - 0x03C
     - ``LAST_PAYLOAD_HI``
     - core
     - RO
     - 0
     - payload beat of the last result, bits [63:32]
   * - 0x100
     - ``SEARCH_CYCLES``
     - core
     - RO
     - 0
     - ``clk_core`` cycles with the search region open, from its first sample
   * - 0x104
     - ``SEARCH_SAMPLES``
     - core
     - RO
     - 0
     - decimated samples that the search took
   * - 0x108
     - ``SEARCH_CANDIDATES``
     - core
     - RO
     - 0
     - [15:0] search candidates, [31:16] metric of the last accepted
       confirmation

Registers on the AXI side are reset by ``rst_axi_n``. Registers on the core
side are reset by ``rst_core_n`` and are read directly by the AXI slave. The
event counters are 16 bits wide and stop at 0xFFFF. ``SEARCH_CYCLES`` and
``SEARCH_SAMPLES`` are 32 bits wide and stop at 0xFFFF_FFFF, and their ratio
is the search's cycles per sample. ``SEARCH_CYCLES`` counts from the first
sample that the search receives after the flush that follows the opening of
its region until the region closes, so the start-up of the front end is left
out, and ``SEARCH_SAMPLES`` counts the decimated samples that the search
takes in the same time. A decimated sample that was still in the front end
when the region last closed reaches the search before that flush and is
counted by neither. The last result is the
last one formed by the block, whether it was sent or dropped, and it changes
as a whole. Its four words are read separately, so a new result can arrive
between two reads. Software that needs a consistent copy reads
``RESULT_COUNT`` and ``STATUS`` before and after the four words. The copy is
consistent when both reads give the same ``RESULT_COUNT`` and
``RESULT_HELD`` and neither half of ``RESULT_COUNT`` is 0xFFFF.

``ID`` [15:8] gives the revision of the block. The all-layer revision in
[11:8] is a constant of the RTL: 2 in releases 1.3 to 1.5 and 3 from release
1.6. Each bit of the metal revision in [15:12] is driven by a tie cell of its
own, and releases 1.3 to 1.6 tie all four low, so their metal revision is 0. A later metal-only change
sets a metal revision bit by moving that bit's net to a tie of the other
level. Releases 1.0 to 1.2 hold one revision byte of value 1, which reads as
all-layer revision 1 and metal revision 0. Release 1.2, a metal-only change,
could not raise it, because synthesis had folded the constant into the read
logic.

.. list-table:: ``ID`` by release, at ``BIN_LANES`` 5
   :header-rows: 1
   :widths: 14 18 20 24 24

   * - release
     - commit
     - ``ID``
     - all-layer revision
     - metal revision
   * - 1.0
     - 2e13b3c
     - 0x534C_0105
     - 1
     - 0
   * - 1.1
     - dc02677
     - 0x534C_0105
     - 1
     - 0
   * - 1.2
     - b8e86b2
     - 0x534C_0105
     - 1
     - 0
   * - 1.3
     - 230d089
     - 0x534C_0205
     - 2
     - 0
   * - 1.4
     - 9620f0f
     - 0x534C_0205
     - 2
     - 0
   * - 1.5
     - 8af5cb7
     - 0x534C_0205
     - 2
     - 0
   * - 1.6
     - c993616
     - 0x534C_0305
     - 3
     - 0

The metric that ``SEARCH_THRESHOLD`` is compared with is defined by the search
arithmetic in the design plan. ``SEARCH_SHIFT`` shifts the 16-bit decimated
samples right by 4 plus its value before they are rounded and saturated to
the 4-bit search samples.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 10 24 8 58

   * - bits
     - field
     - kind
     - set when
   * - [0]
     - ``RESULT_SENT``
     - sticky
     - the second beat of a result is transferred
   * - [1]
     - ``RESULT_DROPPED``
     - sticky
     - a result is dropped because the result buffer is occupied
   * - [2]
     - ``ABORTED``
     - sticky
     - a subframe is aborted by a stream break
   * - [3]
     - ``SAMPLE_DROPPED``
     - sticky
     - the receive FIFO drops a sample because it is full
   * - [4]
     - ``CRC_FAILED``
     - sticky
     - a result is formed with a CRC failure
   * - [5]
     - ``CONFIRM_DROPPED``
     - sticky
     - a confirmation is dropped
   * - [6]
     - ``SEARCH_OVERRUN``
     - sticky
     - a decimated sample overruns the search (see Search overrun), a bit
       that releases 1.0 and 1.1 keep reserved
   * - [9:8]
     - ``MODE``
     - live
     - 0 off, 1 acquisition, 2 tracking between windows, 3 tracking with a
       window open
   * - [10]
     - ``SUBFRAME_ACTIVE``
     - live
     - a confirmed subframe is in progress
   * - [11]
     - ``RESULT_HELD``
     - live
     - the result buffer holds a result (``res_tvalid`` is high)
   * - [15:12]
     - ``GATES``
     - live
     - enables of the regional clock gates: [12] search, [13] capture,
       [14] demodulation, [15] decoder. [12] and [13] follow ``MODE`` one
       cycle later and are 1 exactly in the cycles that follow one with
       ``MODE`` 1 or 3. [14] and [15] close once their unit is idle and read
       0 from at most 3 cycles ([14]) and 5 cycles ([15]) after ``MODE``
       leaves 1 or 3, so ``MODE`` 0 can be read with ``GATES`` 0xB
   * - [16]
     - ``CORE_RESET``
     - live
     - the core is in reset, as seen on the AXI side through a synchronizer

A sticky bit stays set from its event until ``CLEAR_STATUS`` or
``rst_core_n`` clears it.

Results
=======

A result is two beats on the ``res_`` stream. A beat is transferred on a
``clk_core`` edge with ``res_tvalid`` and ``res_tready`` both high. The header
beat has ``res_tlast`` low and the payload beat has it high.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - [63:60]
     - tag
     - 0xA, marks a header beat
   * - [59]
     - ``crc_ok``
     - the received CRC matches the payload
   * - [58]
     - root
     - primary root of the confirmation, 0 for 26 and 1 for 37
   * - [57:49]
     - ``N_ID_SL``
     - sidelink synchronization identity, 0 to 335
   * - [48:45]
     - lane
     - bin lane of the confirmation, 0 to ``BIN_LANES`` - 1, an offset of
       (lane - (``BIN_LANES`` - 1) / 2) x 7.5 kHz
   * - [44:21]
     - subframe start
     - decimated index of the first sample of the subframe
   * - [20:16]
     - zero
     -
   * - [15:0]
     - fine offset
     - signed total frequency offset in units of 1.92 MHz / 2^20, positive
       when the signal is above its nominal frequency

.. list-table:: Payload beat
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - [63:16]
     - payload
     - a0 to a47, a0 at bit 63
   * - [15:0]
     - received CRC
     - p0 to p15, p0 at bit 15

Results are sent even when the CRC fails. A result leaves within 11,520
``clk_core`` cycles (0.1 ms) of the storing of its subframe's last sample.

The result buffer holds one whole result and is occupied while ``res_tvalid``
is high. A result that reaches the buffer while it is occupied is dropped,
including in the cycle that ends with the transfer of the held payload beat.
``RESULT_DROPPED`` is then set, the dropped count rises by one, and
``LAST_HEADER`` and ``LAST_PAYLOAD`` still take the new result. Processing
ends and the regions close whether the result was kept or dropped, so
``res_tready`` held low stalls nothing but the stream.

A core reset between the two beats clears the buffer, so the header beat is
not followed by its payload beat. A receiver drops a header beat that is
followed by another header beat or by nothing.

``sf_strobe`` is high for one cycle. It rises on the second ``clk_core`` edge
after the capture store registers the last sample of a confirmed subframe,
which is the decimated sample c + 1,772, where c is the search's estimate of
the start of the useful part of the first primary symbol. The strobe
therefore marks the subframe end as the search estimated it. The front end
adds its own latency between the raw sample 8 x (c + 1,772) + 7 and the
store. The refined start in the header differs from c - 147 by the
demodulator's timing correction.

Operation
=========

Acquisition and tracking
------------------------

``ENABLE`` starts the block in acquisition. The search and capture regions
open and the search runs continuously. A confirmation from the search starts
the processing of its subframe, unless one is already in progress. When
the last sample of a confirmed subframe is stored, the block enters tracking.
Its window timer realigns with the first raw sample delivered after that
store, which at the specified rate is raw sample 8 x (c + 1,772) + 9, c
being the search's estimate defined under Results. The next window opens on
the raw sample with index

  8 x s + (P - 1) x 15,360 (modulo 2^27)

where s is the subframe start reported in the header and P is
``WINDOW_PERIOD``. That is 1 ms before the next sync subframe is expected. If
the index is not later than that sample, the window opens on the sample after
it. The index sets the timer when it realigns. The timer then counts raw
samples, and a receive reset, which restarts the raw index, leaves its count
as it was.

In tracking, a window opens the search and capture regions for
``WINDOW_LENGTH`` ms, counted in raw samples from the sample on which it
opened. When a window opens on raw sample X, the front end and the search
are flushed in the sixth cycle after X is delivered, and the front end starts
with the first raw sample delivered after that cycle. The window stays open
beyond its length for as long as a subframe is
in progress. The window in which a subframe was found in acquisition closes
when that subframe is no longer in progress. When no realignment intervenes,
the next window opens P ms after the last one opened. If a window opens
while the previous one is still open, the two form one window. This includes
an opening on the sample on which the previous window's length runs out.
No window opens while ``ENABLE`` is seen at 0. Between windows every regional
gate is closed, samples still arrive and the window timer keeps counting.

A window is empty when no confirmed subframe had its last sample stored while
the window was open. After
``EMPTY_WINDOWS`` consecutive empty windows the block returns to acquisition
at the close of the last one, without closing the search and capture regions.
A value of 0 acts as 1.

Every timer counts raw samples, so samples lost in a stream break shift the
following windows later by the time they would have taken.

Processing a subframe
---------------------

A confirmation is accepted when the search and capture regions are open and
have been flushed since they opened, no subframe is in progress, no stream
break occurs in that cycle, and the capture store holds the confirmation's
primary symbols: the store's current run of consecutive samples began at or
before c, the start of the useful part of the first primary symbol (defined
under Results), no release has ended that run, and the store has not yet
overwritten sample c. The store keeps the last 2,048 samples of a run, so a
confirmation whose primary symbols are still stored meets this condition
however long the run has lasted. The start and fine offset
in a result's header are therefore always estimated from its own primary
symbols. The capture store then keeps writing until the subframe's last sample
and freezes, the demodulation region opens and reads the store, and the
decoder region opens when the demodulator asks for it. The store is released
when it has frozen and the demodulator has made its last read, in either
order, and the capture region stays open until then. The decoder region stays
open until the decoder is done. A subframe is in progress from the acceptance
until its result is formed and its store is released, or until it is aborted.
Every other confirmation is dropped, counted in ``CONFIRM_COUNT`` [31:16] and
flagged in ``CONFIRM_DROPPED``. That covers a confirmation that arrives while
a subframe is in progress, in the cycle of a stream break, in the last cycles
of a window after the block has decided to close it, or whose primary symbols
the store does not hold. The last case includes a confirmation that the
search's confirmation hold sends after an earlier subframe's result when its
primary symbols came before the store resumed after that subframe, and one
whose primary symbols came before a sample that was not stored.

When two sync subframes follow each other directly, the store may resume
writing only part way into the second one, because it was frozen for the
first. A broadcast-channel symbol of the second subframe that starts before
the store resumed is given zero soft bits. Its result is still sent, possibly
with a CRC failure.

Stream breaks
-------------

A stream break is any of:

* the receive path in reset (``rst_rx_n`` asserted, as seen in ``clk_core``
  through a synchronizer), counted once at its start,
* a sample dropped by the receive FIFO,
* 120 consecutive ``clk_core`` cycles without a raw sample after a sample,
* a search overrun, described below.

Gaps in the stream are made with ``rx_valid``. A slower or stopped
``clk_rx`` is outside this specification.

A break before the last sample of the subframe in progress is stored
aborts that subframe. The demodulation is dropped, the store is released, the
front end and the search are flushed, ``ABORTED`` is set and the abort count
rises by one. No result is formed, the mode and the window timer are left as
they were, and the search resumes with the next sample. A break in the same
cycle as the storing of the last sample does not abort.

A break after the last sample is stored flushes only the front end and the
search. The stored subframe is still demodulated and its result is still
sent. A break with no subframe in progress flushes the front end and the
search if their regions are open.

After a flush the search needs its window of 128 new decimated samples, and
the front end 32 new raw samples, before a new confirmation can be made.

Search overrun
--------------

The search evaluates the window of every decimated sample from the 128th
after a flush, and an evaluation takes 36 + (``BIN_LANES`` + 1) / 2
``clk_core`` cycles, which is 39 as built. A decimated sample that reaches
the search less than that after a sample whose window it evaluates is a
search overrun. None of the first 128 samples after a flush can therefore be
one, whichever break made the flush. The front end's latency is fixed, so the
spacing of decimated samples d - 1 and d is that of the deliveries of raw
samples 8d - 1 and 8d + 7 by the receive FIFO. A raw sample is delivered
after the ``clk_rx`` edge that follows the one that took it, so raw samples
that come at least 4 cycles apart are delivered with the spacing of those
following edges to within one cycle, and exactly when every edge has the same
phase to ``clk_core``.

The overrun is a stream break in the cycle in which the early sample reaches
the search, and ``SEARCH_OVERRUN`` is set in the next cycle. Like the
search's other events it is seen only in a cycle that follows a gated edge of
the search region. In acquisition and with a window open, the front end and
the search are flushed two cycles after the early sample. Outside those
modes the regions are closing, and they are flushed when they next open. An
overrun by the last sample of the subframe in progress aborts the subframe,
because the store registers that sample only at the end of the cycle in
which it reaches the search, and an overrun by any later sample keeps it.
After the flush the front end restarts with the first raw sample delivered
after the cycle of the flush, and the raw index runs on.

From the overrun until the flush the search's candidates and confirmations
are not defined. None of them is accepted, but each is counted as usual, so a
confirmation in that time is dropped, counted and flagged in
``CONFIRM_DROPPED``.

Samples at the specified rate reach the search 60 cycles apart and never
overrun it. The search is overrun when raw samples come less than 4.875
cycles apart, which is about 1.54 times the specified rate. At 1.5 times the
decimated samples come 40 or 41 cycles apart and every one is evaluated. The
receive FIFO delivers at most one raw sample every 4 cycles, so it fills only
above 28.8 Msps (1.875 times), where the search is overrun as well. A burst
that fills the FIFO before the next decimated sample can come early breaks
the stream by the dropped sample alone, and the flush that follows empties
the search.

Releases 1.0 and 1.1 have no overrun break, and release 1.2 has the one
described here. The specification of releases 1.0 and 1.1 asks for 56
cycles between decimated samples. In those releases a sample that comes
sooner while an evaluation runs leaves the search's candidates and
confirmations undefined until the next stream break, and below the rate at
which the FIFO fills no status shows it.

Enable and register changes
---------------------------

The block works from its own copies of ``WINDOW_PERIOD``, ``WINDOW_LENGTH``,
``SEARCH_THRESHOLD``, ``SEARCH_SHIFT`` and ``EMPTY_WINDOWS``. The copies are
loaded when acquisition starts, on every cycle of acquisition in which no
subframe is in progress, and when a window opens in tracking. ``ENABLE`` is
checked at the decision points below. When it is 0 the block turns off with
every regional gate closed and forgets its tracking state.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mode
     - decision points for ``ENABLE``
   * - off
     - every cycle
   * - acquisition
     - every cycle in which no subframe is in progress
   * - tracking between windows
     - every cycle
   * - tracking with a window open
     - the close of the window

Clearing ``ENABLE`` in the middle of a window therefore lets the window run
to its end, including the processing of a subframe and its result, and the
block turns off at the close. While ``ENABLE`` is seen at 0 no window opens,
so an open window closes once its length has run out and no subframe is in
progress, for every value of ``WINDOW_PERIOD`` and ``WINDOW_LENGTH``, a
period of 0 and a length at least the period included. An opening that falls
due in that time is taken on the first raw sample after ``ENABLE`` is seen at
1 again, if the window is still open, and the window's length and the next
period count from that sample. In acquisition the block turns off as soon as
no subframe is in progress. Setting ``ENABLE`` again starts acquisition.

Commands
--------

A write to ``COMMAND`` with bit 0 set clears every sticky bit of ``STATUS``.
A write with bit 1 set clears the six event counters, ``SEARCH_CYCLES``,
``SEARCH_SAMPLES`` and the candidate count. Both can be given in one write. A read whose address is accepted no earlier than the handshake of the
command's write response sees the effect.

A command acts exactly once. A reset of either domain never issues or repeats
a command. A command acts on every counter and sticky bit that it clears, or
on none. A command whose write is performed less than two ``clk_core`` cycles
before ``rst_axi_n`` is asserted can be lost. A command written while the core is in reset, or within the two
``clk_axi`` cycles before the core's reset is seen on the AXI side, can be
lost.

AXI4-Lite slave
===============

The slave handles one write and one read at a time, independently.
``awready`` and ``wready`` are high while no write is pending. Each falls on
the edge on which its own channel is accepted. Address and data can come in
either order or together. The write is performed on the edge
after both have been accepted, and ``bvalid`` rises on that edge. ``awready``
and ``wready`` rise again on the edge on which the response is accepted.
``arready`` is high while no read is pending. The data is registered on the
edge after the address is accepted, with ``rvalid``, and ``arready`` rises
again on the edge on which the data is accepted.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - access
     - write
     - read
   * - RW register
     - bytes with ``wstrb`` set are written, OKAY
     - value, OKAY
   * - ``COMMAND``
     - bits in byte 0 act if ``wstrb`` [0] is set, OKAY
     - 0, OKAY
   * - RO register
     - ignored, SLVERR
     - value, OKAY
   * - unmapped address
     - ignored, SLVERR
     - 0, SLVERR

A write with ``wstrb`` all zero changes nothing and is answered OKAY when the
address is writable.

Resets
======

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. No port accepts a transfer while the logic behind it is in
reset. Each reset is held low for at least two cycles of every clock that it
resets (two ``clk_rx`` cycles for ``rst_rx_n`` and ``rst_core_n``, two
``clk_axi`` cycles for ``rst_axi_n``).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect when asserted alone
   * - ``rst_core_n``
     - Clears the search, capture, demodulation, decoder, sequencer, result
       buffer, the core side of the receive FIFO (and through it the
       ``clk_rx`` side), ``STATUS``, the counters and the last result. A
       search overrun under way at the assertion leaves no trace, and
       ``SEARCH_OVERRUN`` reads 0 after the release until a new overrun,
       which needs at least 129 decimated samples after the release. The
       AXI-side registers keep their contents. ``awready``, ``wready`` and
       ``arready`` are held low until the core has left reset as seen through
       a synchronizer, so an accepted address waits. After the release the
       block starts in acquisition if ``ENABLE`` is 1. A result cut between
       its beats is lost.
   * - ``rst_axi_n``
     - Returns the AXI-side registers to their reset values and clears any
       pending AXI transfer. The core sees ``ENABLE`` as 0 from the
       assertion on, and stops at its next decision point. Counters,
       ``STATUS`` and the last result keep their values. A window that
       opens, or an acquisition cycle that loads the copies, in the
       ``clk_core`` cycle of the assertion can take each bit of the copies of
       ``WINDOW_PERIOD``, ``WINDOW_LENGTH``, ``SEARCH_THRESHOLD``,
       ``SEARCH_SHIFT`` and ``EMPTY_WINDOWS`` from its old or its reset value.
       Such a copy is used only until the block turns off.
   * - ``rst_rx_n``
     - Restarts the receive FIFO. Its ``clk_rx`` side is reset at once. Its
       core side learns of the reset through a synchronizer and is then held
       cleared until the ``clk_rx`` side has left reset, so a sample or a drop
       that the core side could already see can still be delivered on the
       first two ``clk_core`` edges after the assertion. Samples in flight are
       lost and the raw index restarts at 0. The core treats it as a stream
       break.

The three readies rise on the fifth ``clk_axi`` edge after ``rst_axi_n`` is
released, and on the third ``clk_axi`` edge after the core side has left
reset, which itself is the second ``clk_core`` edge after ``rst_core_n`` is
released. A ``clk_axi`` edge that coincides with that ``clk_core`` edge is not
counted.

``rst_core_n`` reaches the AXI side on the second ``clk_axi`` edge after its
assertion, and the readies are low from the third. Transfers can still be
accepted on those three edges. A read whose data is registered after the
assertion returns every core-side register at its reset value: ``STATUS``
bits [15:0] read 0, and so do the counters and the last result.
``CORE_RESET`` reads 0 for a read accepted on the first edge after the
assertion and 1 for reads accepted on the second and third. An AXI-side
register read or written in that time behaves normally. A read whose data is
registered within a setup time of the assertion can return, for each
core-side bit, its value before the reset.

Commands cross to the core as toggles. The core ignores command edges while
either domain is in reset, and after a release it first loads its copy of
each toggle before it looks for edges again. The toggles reach the core later
than the reset indications, so the clearing of a toggle by a reset is never
taken as a command.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - AXI write and read of one address accepted in the same cycle
     - the read returns the value before the write
   * - AXI write of a core-side register
     - ignored, SLVERR, and the register is unchanged
   * - write of ``CTRL`` or a window register while a window is open
     - the register changes at once, the copies at the next window opening,
       ``ENABLE`` at the window's close
   * - ``CLEAR_COUNTERS`` in the same cycle as a counted event
     - the counter reads 1 afterwards, so the event is counted after the clear
   * - ``CLEAR_STATUS`` in the same cycle as a sticky event
     - the bit stays set
   * - ``CLEAR_STATUS`` in the same cycle as a search overrun
     - ``SEARCH_OVERRUN`` stays set, and so does ``ABORTED`` when the
       overrun aborts a subframe
   * - ``CLEAR_STATUS`` in the cycle after a search overrun, the first
       in which ``SEARCH_OVERRUN`` reads 1
     - the bit is cleared
   * - ``CLEAR_STATUS`` and ``CLEAR_COUNTERS`` in one write
     - both act in the same cycle
   * - a result formed while the buffer holds one
     - the new result is dropped, counted and flagged, and the regions close
   * - ``res_tready`` low across the next window
     - the held result stays whole, each later result is dropped, and every
       region closes as usual
   * - a confirmation while a subframe is in progress
     - dropped and counted, with no other effect
   * - a confirmation and a stream break in one cycle
     - the confirmation is dropped and counted
   * - a stream break in the cycle the last sample is stored
     - the subframe is kept
   * - a search overrun by the last sample of the subframe in progress
     - the subframe is aborted
   * - a search overrun and a sample dropped by the receive FIFO in one
       cycle
     - one stream break, which aborts at most one subframe, and both
       ``SEARCH_OVERRUN`` and ``SAMPLE_DROPPED`` are set
   * - the demodulator's last read of the store before the store freezes
     - the store is released when it freezes
   * - a confirmation in the cycle in which acquisition sees ``ENABLE`` at 0
     - the subframe is processed and its result sent, then the block turns
       off
   * - a window opening while the previous window is still open
     - one window, with its length counted from the later opening. While
       ``ENABLE`` is seen at 0 the opening is not taken and the open window
       closes when its length runs out

Clocks, gates and modes
=======================

``clk_axi`` is ``clk_core`` divided by two outside the block with rising edges
aligned, and paths between the two clocks are timed. AXI-side logic reads
core-side registers directly. Events cross between the two as levels or
toggles. ``clk_rx`` is asynchronous and its samples cross through the receive
FIFO.

Each of the four regions (search, capture, demodulation, decoder) runs on a
gated copy of ``clk_core``. Its gate ``u_gate_search``, ``u_gate_capture``,
``u_gate_demod`` or ``u_gate_decoder`` is driven by an enable flip-flop
(``gate_enable_search`` and so on) on the ungated clock. The first gated edge
comes at most 3 ``clk_core`` cycles after the block decides to wake the
region. The enables are the ``GATES`` field of ``STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - mode
     - ``test_mode``
     - ``scan_en``
     - behaviour
   * - functional
     - 0
     - 0
     - normal operation, as described above
   * - shift
     - 1
     - 0 or 1
     - every register is clocked by ``clk_scan``, ``scan_en`` opens every
       regional gate and the resets are held inactive

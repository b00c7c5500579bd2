=========
sequencer
=========

The sequencer runs the sync windows, wakes and closes the four regions,
detects stream breaks, carries each confirmed subframe from the search to the
result buffer and keeps the event counters and sticky status. It sits on the
ungated ``clk_core`` with ``rst_n`` the synchronized ``rst_core_n``. Its
behaviour at the block's ports and registers is specified in
:doc:`../interface`. This page describes how it is built.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - meaning
   * - ``axi_ready``
     - in
     - ``rst_axi_n`` through a ``reset_sync`` on ``clk_core``, low while the
       registers are in reset
   * - ``ctrl_enable``, ``window_period``, ``window_length``,
       ``threshold_setting``, ``shift_setting``, ``empty_windows``
     - in
     - register values from ``reg_file``, read over timed paths
   * - ``clear_status_toggle``, ``clear_counters_toggle``
     - in
     - command toggles from ``reg_file``
   * - ``sample_valid``, ``sample_index``, ``sample_dropped``,
       ``rx_in_reset``
     - in
     - read side of ``rx_fifo``
   * - ``gate_enable[3:0]``
     - in
     - the enable flops beside the gates, bit 0 search, 1 capture,
       2 demodulation, 3 decoder
   * - ``wake[3:0]``
     - out
     - wake registers, loaded into the enable flops one cycle later
   * - ``flush``, ``search_threshold``, ``search_shift``
     - out
     - to ``front_end`` and ``search``, the two settings from the copies
   * - ``confirm_*``, ``candidate_valid``, ``search_sample``,
       ``search_overrun``
     - in
     - from ``search``, and the samples delivered to it
   * - ``freeze_arm``, ``freeze_last``, ``freeze_release``, ``frozen``
     - out, in
     - freeze handshake with ``capture``
   * - ``demod_start``, ``start_*``, ``demod_abort``
     - out
     - to ``demod``
   * - ``timing_valid``, ``subframe_start``, ``fine_offset``, ``id_valid``,
       ``n_id``, ``capture_done``, ``decoder_wake``, ``llr_done``,
       ``demod_busy``
     - in
     - from ``demod``
   * - ``decoder_ready``
     - out
     - ``wake[3]`` and ``region_open[3]``, to ``demod``
   * - ``result_valid``, ``payload``, ``crc_received``, ``crc_ok``,
       ``decoder_busy``
     - in
     - from ``decoder``
   * - ``result_push``, ``result_header``, ``result_payload``,
       ``subframe_stored``
     - out
     - to ``result_out``, the two beats also being the last result
   * - ``result_occupied``, ``result_sent``
     - in
     - from ``result_out``
   * - ``status``, ``confirm_count``, ``result_count``, ``error_count``,
       ``candidate_count``, ``search_cycles``, ``search_samples``
     - out
     - core-side registers, read by ``reg_file``

Region clocks
=============

For each region the sequencer keeps two flops behind the gate's enable flop.
``region_clocked`` is the enable flop delayed by one cycle and is high in
exactly the cycles that follow a gated edge. ``region_open`` is
``region_clocked`` delayed once more.

=======  ============================  ==================================
cycle    register                      effect
=======  ============================  ==================================
0        ``wake`` loads                wake condition registered
1        ``gate_enable_*`` loads       latch in the gate follows
2        ``region_clocked`` rises      first gated edge
3        ``region_open`` rises         units may be addressed
=======  ============================  ==================================

A unit whose region is closed holds its outputs, so every pulse and level
from a region is qualified with ``region_clocked``. A pulse from the
sequencer to a region is issued only while both ``wake`` and
``region_open`` are high, which guarantees a gated edge in the cycle in which
the region samples it, even when the region has just been woken again while
it was closing. An assertion checks, for every region, that the enable flop
follows ``wake`` by one cycle and that ``region_open`` is high three cycles
after ``wake`` rose.

The wake conditions are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - region
     - awake while
   * - search
     - the mode is acquisition or tracking with a window open
   * - capture
     - as search, or while the store is armed for a subframe
   * - demodulation
     - a subframe is being demodulated, then until ``demod_busy`` is seen
       low
   * - decoder
     - ``decoder_wake`` from ``demod``, or from ``llr_done`` until the
       result, then until ``decoder_busy`` is seen low

Window timer
============

Raw samples arrive at most once in 4 cycles, so the timer works in three
stages behind each sample. The cycle of ``sample_valid`` decrements the two
counters, the next cycle makes the window decisions on their zero flags, and
the cycle after reloads them from the copies. ``open_count`` counts samples
to the next window opening and ``close_count`` the samples left in the open
window. A count that has reached zero stays there until it is reloaded.

The period in samples is P x 2^14 - P x 2^10, which is one subtraction. The
realignment target is formed over three registered stages (period in samples,
period less 15,360, plus 8 x s) and is taken at stage three of the first
sample after the store froze, as the target less the index of that sample.
The 27-bit difference is signed, so a target not later than that sample
loads zero and the window opens on the sample after it. A difference above
2^22 - 1 loads all ones.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - mode
     - transitions
   * - off
     - to acquisition when ``ENABLE`` is seen, loading the copies
   * - acquisition
     - to tracking with its window expired when a subframe's store freezes,
       to off when ``ENABLE`` is 0 and no subframe is in progress
   * - tracking, between
     - to off when ``ENABLE`` is 0, else to a window when ``open_count``
       reaches zero
   * - tracking, window
     - at the close (length expired, no subframe in progress) to off, to
       between, or back to acquisition after the set number of empty
       windows

A window that opens while another is open restarts the length and keeps the
window's empty flag. No window opens while the enable is seen at 0
(``open_due`` needs ``enable_seen``), so an open window always runs out its
length and closes, whatever the period and length. With the length at least
the period, or a period of 0, the openings otherwise merge the windows
without end. An opening that falls due in that time stays due, because
``open_count`` stays at zero, and is taken on the first sample after the
enable is seen at 1 again if the window is still open.

The enable is sampled every cycle into one flop, ``enable_seen``, qualified
by ``axi_ready``. The copies load only while ``axi_ready`` is high. An
assertion of ``rst_axi_n`` is asynchronous to ``clk_core``, so each of these
flops can take either value in the cycle of the assertion. Only one flop
carries the enable into the mode logic, so the decision is never split.
The register fields themselves return to their reset values at the same
moment, so a copy loaded in that cycle can hold, bit by bit, the old or the
reset value of each field, and deciding its load in one flop would not
change that. Such a copy is used only until the block turns off at its next
decision point, because the enable is seen at 0 from the next cycle on and
no window opens again. Acquisition loads the copies again when it starts.

The copies of ``SEARCH_THRESHOLD`` and ``SEARCH_SHIFT`` load one cycle after
the others. Both settings are registered every cycle, and a single flop
(``load_search``) carries the load decision to the next cycle, where it loads
the registered values. The copies therefore hold the register values of the
same cycle as the other copies. The load decision waits for samples and
confirmations from across the die, and the extra cycle keeps the 20 bits of
these two copies off that path.

Subframe flow
=============

A confirmation is accepted when the regions are in a window, the flush after
their opening has been issued, no subframe is in progress, no break is seen
and the store holds its primary windows (``primary_held``): ``store_restart``
is low and ``confirm_index`` - ``store_start`` is not negative as a 24-bit
signed value. Acceptance arms the store with ``freeze_last`` =
``confirm_index`` + 1,772 and wakes the demodulation region. ``demod_start``
follows when that region is open. ``subframe_start`` starts as
``confirm_index`` - 147 and is replaced by ``demod``'s refined value at
``timing_valid``.

The store is released (``freeze_release``) when it has frozen and ``demod``
has reported ``capture_done``, in either order, or at an abort.
``in_progress`` covers both the demodulation and the held store, and it gates
new confirmations and window closes.

Stream breaks are the rising edge of ``rx_in_reset``, a ``sample_dropped``
pulse, a gap of 120 cycles after a sample and a search overrun
(``search_overrun`` in a cycle that follows a gated edge of the search
region). The gap detector fires once per gap. An overrun also sets the
sticky bit ``SEARCH_OVERRUN`` (``status[6]``) in the next cycle, a plain
flip-flop of the sticky register. A break while the store has not frozen
aborts the subframe. A break with the search and capture regions awake sets
``flush_pending``, and the flush is issued once both regions are awake and open. The top masks
``sample_valid`` to the front end and ``dec_valid`` to the search in the
flush cycle, so a sample never meets a flush.

Commands and counters
=====================

Each command toggle passes a ``sync_cell`` and an edge detector
(``sequencer_command``). Edges count only while ``commands_armed`` is high.
It is one flop, loaded with ``axi_ready`` and ``axi_ready`` two cycles
earlier, so after a release of either reset the toggle copy settles before
edges are looked for. Both commands take their fire from this flop and from
flops of their own detectors, so a command reaches every counter and sticky
bit on one edge, or none of them, even when ``rst_axi_n`` is asserted as it
fires.

At an assertion of ``rst_axi_n``, let edge n be the first ``clk_core`` edge
at which the arm flop can see ``axi_ready`` low. The arm is low after edge
n + 1 at the latest. A toggle that the reset clears at the same moment
enters its ``sync_cell`` on edge n at the earliest and reaches the detector
after edge n + 1, when the arm is already low, so its clearing is never
taken as a command. This needs ``axi_ready`` to fall no later than the
toggles change. Both come from the same port, and the toggles are cleared
through ``u_reset_axi`` and its reset tree.

The counters are ``sequencer_counter`` instances that stop at their maximum.
A clear in the same cycle as an event leaves the counter at one. The sticky
bits are cleared and set in one expression, so a set wins over a clear in
the same cycle.

``SEARCH_CYCLES`` and ``SEARCH_SAMPLES`` count from the first search sample
after the flush that follows the opening of the search region.
``search_flushed`` is set by that flush and cleared while the region is
closed. A decimated sample that was in the front end's pipeline when the
capture region closed comes out on the first gated edges after the next
opening, before the flush, and is counted by neither.

Verification
============

``make -C tests/unit/control`` builds three testbenches with Verilator and
the kit's cell and SRAM models, and each prints ``PASS`` or ``FAIL`` with
its failed checks:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - testbench
     - covers
   * - ``tb_registers``
     - ``axi_slave``, ``reg_file`` and the sequencer's command path: reset
       values, strobes, SLVERR cases, address and data in either order, a
       write and a read of one address on one edge, a clear meeting an event
       at every offset from 0 to 11 cycles, ``rst_core_n`` alone at twelve
       phases during back-to-back reads, an odd number of commands with each
       reset alone, ``rst_axi_n`` alone, the first access after each
       release, and ``rst_axi_n`` at every third of a cycle from the write of
       both commands until after they fire, with the arm and both fires
       allowed to change only on a ``clk_core`` edge and the counters and
       sticky bits all cleared or all kept. ``ID`` is read through the four tie cells of its metal
       revision
   * - ``tb_result_out``
     - beat order, back-pressure, a result dropped while held and in the
       cycle of the payload transfer, ``sf_strobe``, and a core reset between
       the beats
   * - ``tb_sequencer``
     - the sequencer, ``capture`` and ``result_out`` with real clock gates and
       scripted stand-ins for the front end, search, demodulator and
       decoder: acquisition, realignment on the refined start, windows and
       their lengths, two subframes back to back, a confirmation while busy,
       the store read out before and after it froze, 64 store reads per
       subframe against the running writes, a gap, a dropped sample and a
       search overrun before the end (the overrun also sets
       ``SEARCH_OVERRUN``), a receive reset after the end, a held result across
       the next window, two empty windows and the return to acquisition, the
       enable cleared in a window, in merged windows with the length over the
       period and with a period of 0, and the search counters over 16
       reopenings, with 12 more gated edges of front-end latency so that a
       decimated sample is left in the front end across some of them

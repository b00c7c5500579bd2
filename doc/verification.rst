=====================================
Verification
=====================================

The top-level testbench ``slss_tb`` (``tb/slss_tb.sv``) checks ``slss`` at its
ports and registers as :doc:`interface` specifies them, against the result
beats that the reference model (:doc:`model`) writes for each case in
``tests/cases/``. It is written from the specification alone and never looks
inside the design. Verilator builds it with the kit's SRAM models and the
design's own assertions, so the wake-latency, SRAM-select, search-overrun,
column-skip and path-metric assertions are live in every run. Each run is
one entry ``+test=NAME``, and a run passes when its last line is
``BENCH PASS``. The bench is held to twelve runs, so later
checks are added to the run whose subject they share. An entry can name
several tests separated by commas (``+test=mid_period,stop_merged``), and
each of them starts from a fresh power-on.

Testbench
=========

The bench makes every clock and drives every input of the block. Each run
starts with all three resets asserted and releases them at different phases.
``test_mode`` and ``scan_en`` stay at 0 throughout.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - clock
     - period
     - how it is made
   * - ``clk_core``
     - ``+period_ns``
     - from the plusarg that every run is given, 8.680 ns
   * - ``clk_axi``
     - twice ``clk_core``
     - toggled in the same step as each rising edge of ``clk_core``, so the
       two are edge-aligned as the divider outside the block makes them
   * - ``clk_rx``
     - 65.104 ns
     - free-running from a first edge at 13.021 ns, so it has no fixed
       phase to ``clk_core``, except in ``test=workload``, where it is
       exactly 7.5 ``clk_core`` periods (65.100 ns)
   * - ``clk_scan``
     - 40 ns
     - toggles in every run

The sample player drives one raw sample of a case's ``rx.hex`` on every
``clk_rx`` edge and then loops over the samples of ``no_signal``, so the
stream never stops unless a run stops it. It records the ``clk_core`` cycle on
which each sample is taken at the pins. Raw index 0 is the first sample after
``ENABLE`` has opened the search and capture regions, or after a reset of the
receive path with no sample near it, as the model assumes.

The stream-break run, and the resets run from its decode on, replay their
case many times and start it at line 5,120 of ``rx.hex``. That leaves 128
decimated samples of noise ahead of the ``stream_break`` subframe and 160
ahead of ``payload2``, more than the search window. The model gives the same
beats for both files from that line, with the subframe start 640 lower, and
the bench moves the expected start by as much.

The AXI4-Lite master drives and samples 1 ns after each ``clk_axi`` edge. In
normal operation it requires every address and data to be taken on the first
edge that sees it, every response to rise on the edge after the handshake,
and ``arready`` to stay low from the edge that takes a read address until the
edge that takes its data. The result monitor takes every beat on ``res_``,
checks that a stalled beat holds still, that each header beat carries the tag
0xA and zero bits [20:16], and that a header beat is followed by its payload
beat unless a core reset cuts them apart. It counts ``sf_strobe`` pulses and
fails on one longer than a cycle.

The bench takes the lane count as its parameter ``BIN_LANES``, 5 by
default. It compares it with ``ID`` [7:0] and reads the expected results of
that count, ``expected.hex`` at 5 lanes and ``expected_N.hex`` at N lanes.
The sign-off runs and the netlist runs take the design as it stands, so the
bench passes ``BIN_LANES`` on to ``slss`` only in a build that defines
``BENCH_BIN_LANES``. ``make bench-lanes13`` is such a build. It builds the
bench and the design at 13 lanes with Verilator in ``build/bench_lanes13``
and runs ``test=store_resume``, the one case with results for 13 lanes,
where the confirmations fall in lane 6 instead of lane 2. It fails unless
the run ends with ``BENCH PASS`` after the test's "every check passed" line,
and ``make ci`` runs it with the other checks.

Every run compares each result whole with ``expected.hex``, reads the six
event counters, ``STATUS``, the last result and, where the run has one clean
pass of a case, ``SEARCH_CANDIDATES``, and compares each with the value that
the run must leave. A watchdog ends a run after 8 ms of simulated time for
each test that it names, or 24 ms for the stream-break test.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 12 50 24

   * - run
     - case
     - what it checks
     - covers
   * - ``test=workload``
     - ``workload``
     - Continuous search from raw sample 0 over 1.4 ms, one decode compared
       whole, latency, ``sf_strobe`` within the cyclic prefix of the
       subframe end, then 0.1 ms of idle in which ``STATUS`` shows tracking
       between windows with every gate closed. Prints every figure below.
     - throughput, latency, idle gating, R1, R2, R3, R6, R10, R12, R13
   * - ``test=no_signal``
     - ``no_signal``
     - 1.5 ms of noise in acquisition with the search and capture gates
       open gives no confirmation and no result, and every counter and
       sticky bit stays 0. ``ENABLE`` is then cleared, which turns the block
       off at once, and set again, which starts acquisition.
     - R11
   * - ``test=registers``
     - ``search_settings``
     - Each field of ``ID`` on its own, so that a miss names the field
       (the code, the metal revision, the all-layer revision and
       ``BIN_LANES``, as release 1.3 reads them), then reset values,
       reserved bits, each byte strobe alone on every writable register, address bits [1:0], SLVERR on read-only and
       unmapped addresses, address and data in either order (also just
       after a write of another register, which must stay unchanged), a
       write and a read of one address taken on one edge (the read returns
       the old value), back-to-back writes, back-to-back reads with
       ``arvalid`` held for the next address (taken only on the edge after
       the first data), responses held by ``bready`` and ``rready``,
       acquisition on and off. Then a strong subframe with ``SEARCH_SHIFT`` 2
       and ``SEARCH_THRESHOLD`` 0x9F27, the highest threshold at which the
       model confirms it (at ``SEARCH_SHIFT`` 0 or 1 nothing is confirmed),
       must decode exactly with the model's candidates. A replay at 0x9F28
       must leave one candidate, no confirmation and no result up to 200
       decimated samples after the subframe's last sample.
     - AXI4-Lite port, ``ID``, search settings
   * - ``test=offset_high``
     - ``offset_high``, ``low_snr_lane0``
     - +15 kHz at 25 dB. The subframe start, lane 4 and fine offset must be
       exactly as the model gives them. Then, from a fresh raw count, a -1 dB
       subframe whose ID the first secondary detection lane decides
       (N_ID(1) mod 8 of 0) must decode exactly.
     - offset range, R3, R4, detection lanes
   * - ``test=offset_low``
     - ``offset_low``, ``low_snr_lane6``
     - -15 kHz at 25 dB, with lane 0, checked as ``offset_high``. Then a
       -1 dB subframe whose ID the seventh lane decides (N_ID(1) mod 8 of 6).
     - offset range, R3, R4, detection lanes
   * - ``test=crc_fail``
     - ``crc_fail``, ``traceback_start``, ``traceback_run_in``,
       ``metric_hold``
     - A result with ``crc_ok`` 0 and ``CRC_FAILED``, taken under random
       ``res_tready``. Then ``CLEAR_STATUS`` and ``CLEAR_COUNTERS``, each with
       a read whose address is taken on the edge of the command's response,
       which must see the effect. The search counters clear with the event
       counters. Then three subframes whose DMRS and broadcast-channel
       symbols are 5 dB below the sync symbols, so that the decoder works near
       its limit, must each decode exactly. In the first the traceback from
       state 63 gives other bits than the traceback from the best state, and
       in the second the traceback has not converged within its run-in. In
       the third the final path metric of state 1 has bit 13 set, and the
       traceback from state 1 gives other bits than the traceback from the
       best state. Its parity decodes with errors, so its result carries the
       right payload with ``crc_ok`` 0 and sets ``CRC_FAILED``.
     - R11, traceback, path metrics at the best-state scan
   * - ``test=payload2``
     - ``payload2``, ``low_snr``, ``low_snr_lane3``, ``low_snr_lane7``
     - A second payload on root 26 at 6 dB, then both commands in one write.
       Then the three -1 dB cases, each after ``ENABLE`` is cleared and
       ``rst_rx_n`` is pulsed with the stream stopped, so each starts from a
       fresh raw count. Each must decode exactly as the model gives it.
     - R1, R2, decoder path metrics
   * - ``test=adjacent``
     - ``adjacent``
     - Two subframes back to back with ``WINDOW_PERIOD`` 1. Both results
       leave and match the model, which accounts for how far into the
       second subframe the store had resumed.
     - S4
   * - ``test=backpressure``
     - ``adjacent``
     - ``res_tready`` held low from the start with ``WINDOW_LENGTH`` 1. The
       first result is held whole, the second is dropped and counted while
       the last-result registers take it, and every gate closes with the
       result still held. ``WINDOW_PERIOD`` is written 160 during the first
       subframe, so the second window uses it and no third window follows.
       ``SEARCH_THRESHOLD`` is written 0xFFFF, which no subframe passes, just
       after the second window opens, so the second subframe is found only if
       the threshold copy waits for the next opening. Once ``res_tready``
       rises the held result leaves whole.
     - R7, register copies
   * - ``test=stream_break``
     - ``stream_break``
     - A gap of 200 cycles in ``rx_valid`` during demodulation, then
       ``rst_rx_n`` held for 20 us during demodulation of a replay. Each
       sets ``ABORTED``, raises the abort count by one and closes the
       demodulation and decoder gates. A third replay with a gap 16 decimated
       samples after the subframe's end decodes exactly. Eight more steps
       follow and are listed below. Each but the ``rst_core_n`` step starts
       from acquisition with a fresh raw count and the sticky bits cleared.
     - R5, S1, receive FIFO overflow, search overrun, ``EMPTY_WINDOWS`` 0
   * - ``test=mid_period``
     - ``mid_period``
     - A subframe found by continuous search 1.2 ms into the stream with
       ``WINDOW_PERIOD`` 3, ``WINDOW_LENGTH`` 1 and ``EMPTY_WINDOWS`` 1.
       Every gate stays closed until the window realigned to 8 s + 2 ms
       opens, a ``WINDOW_LENGTH`` write in the window changes the register
       but not the open window, and the empty window returns the block to
       acquisition at its close.
     - S2
   * - ``test=resets``
     - ``payload2``
     - Each reset alone in mid-traffic at different phases, with an AXI
       access and a sample in the first cycle after its release. Listed
       below.
     - resets, R8, R14, S3
   * - ``test=stop_merged``, in the entry of ``test=mid_period``
     - ``stream_break`` from line 5,120
     - ``WINDOW_PERIOD`` 2, ``WINDOW_LENGTH`` 3 and ``SEARCH_SHIFT`` 6, so
       that every opening comes while the window before it is open. The
       subframe found in acquisition must decode exactly and the block must
       track with the window open. ``CTRL`` is written 0 2,000 cycles after
       the result and ``STATUS`` is read every 500 cycles. The window must
       stay open until its 3 ms from the opening at 8 s + 15,360 have run
       out, ``MODE`` and ``GATES`` must read 0 no later than 8 raw samples
       after that end (4 for the receive FIFO and 4 for an opening on the
       next sample), and they must stay 0 past the opening that the period
       would give next.
     - ``ENABLE`` at the close of merged windows
   * - ``test=search_count``, in the entry of ``test=no_signal``
     - ``no_signal``
     - ``SEARCH_SHIFT`` 2 and samples paced at exactly 60 cycles a decimated
       sample. ``CTRL`` is written 0 at 15 offsets from the arrival of raw
       sample 8d + 1 at the pins (0 to 7 cycles, then every 8 cycles to 56),
       with ``SEARCH_CYCLES`` registered on the edge that performs the
       write, and 1 again 60 cycles later. ``STATUS`` must read off, ``SEARCH_CYCLES`` must stop, and
       4,000 cycles after the reopening it must have grown by 3,676 to
       3,758, because the first sample of the new run needs 32 new raw
       samples with the last at phase 7 and the front end's 10 cycles.
       ``SEARCH_SAMPLES`` may grow by at most 63 after the reopening, one
       sample every 60 cycles from the earliest first sample, and by at most
       1 across the clear.
     - ``SEARCH_CYCLES``, ``SEARCH_SAMPLES``
   * - ``test=offset_alias``, in the entry of ``test=offset_high``
     - ``offset_alias``
     - The registers that ``case.txt`` lists (``SEARCH_SHIFT`` 6), then a
       subframe of N_ID_SL 296 at +6,543 Hz, whose primary symbols alias
       under a wrong lane 74 windows before the true peak, must decode
       exactly as ``expected.hex`` gives it, with ``crc_ok`` 1 and one
       accepted confirmation.
     - offset range, R4
   * - ``test=hold_pair``, in the entry of ``test=offset_high``
     - ``hold_pair``
     - As ``test=offset_alias``, with two sync subframes at equal level 123
       decimated samples apart (N_ID_SL 117, then 251), both confirmed
       inside one hold. The second wins with a score of 31,723 against
       31,020 and must decode exactly. The largest repeat power is 16,516
       for the first, with bit 11 clear, and 19,940 for the second, with
       bit 11 set, so a repeat power with that bit stuck at 1 would send
       the first.
     - confirmation hold
   * - ``test=store_resume``, in the entry of ``test=adjacent``
     - ``store_resume``
     - The registers that ``case.txt`` lists (``WINDOW_PERIOD`` 1,
       ``WINDOW_LENGTH`` 15, ``SEARCH_SHIFT`` 6). A lone pair of primary
       symbols of root 26 at 0 Hz (useful parts at decimated indices 700 and
       837) is confirmed first and must give the model's result, with
       ``crc_ok`` 0. The store freezes on the pair's last sample, near index
       2,473, and then starts a new run. A sync subframe of N_ID_SL 250 at
       +2,000 Hz starts at 1,953, so its primary symbols from 2,100 lie
       before that run, and the search confirms it (c = 2,101) at index
       2,620. That confirmation must be dropped. No other result or strobe
       may come up to decimated index 4,300, past the latest result that it
       could give (c + 1,772 + 192). ``CONFIRM_COUNT`` must read one
       accepted and one dropped, one result is sent, and the sticky bits of
       ``STATUS`` are exactly ``RESULT_SENT``, ``CRC_FAILED`` and
       ``CONFIRM_DROPPED``.
     - confirmation acceptance, S4

The resets run gives one command of each kind before it starts, so both
command toggles stand at 1 through every reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reset
     - checks
   * - ``rst_rx_n``, twice
     - applied during the search, they leave ``STATUS`` and the error
       counts unchanged, and the AXI slave answers in the first cycle
   * - ``rst_core_n``, three times
     - a read of ``STATUS`` taken on the first or second ``clk_axi`` edge
       after the assertion returns 0 or ``CORE_RESET`` alone, and a read
       taken on the edge before the assertion returns 0 when the assertion
       falls about 4.2 ns before the edge that registers its data, after the
       ``clk_core`` edge between the two, so every core-side bit (the gate
       enables included) must clear at the assertion. A write taken
       on the first edge is performed, the readies are low from the third
       edge, ``res_tvalid`` and ``sf_strobe`` stay low, the readies rise on the
       third ``clk_axi`` edge after the second ``clk_core`` edge after the
       release, the counters and the last result read 0, the AXI-side
       registers keep their values, and acquisition resumes
   * - ``rst_axi_n``, twice
     - applied with an address alone pending, and with read data held by
       ``rready``. Every ready and valid falls at once, the pending transfer
       is gone, the readies rise on the fifth ``clk_axi`` edge after the
       release, the AXI-side registers read their reset values, the
       counters, sticky bits and last result are unchanged (so the cleared
       toggles issued no command), and the block turns off
   * - ``rst_core_n`` between beats
     - applied after the header beat of a result is taken while its
       payload beat waits. The payload beat never comes and ``RESULT_HELD``
       reads 0, and a read of ``STATUS`` taken on the third edge after the
       assertion returns ``CORE_RESET`` alone

Between these steps a decode from a clean start of the raw count must match
the model, and a ``CLEAR_COUNTERS`` after ``rst_axi_n`` acts once.

The later steps of the stream-break run are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - replay
     - checks
   * - gap with the decoder awake
     - A gap of 200 cycles as soon as ``STATUS`` shows the decoder gate
       open, which must be before the subframe's last sample has arrived (782
       raw samples before it on the RTL). ``ABORTED`` is set,
       the abort count rises by one, no result or strobe follows, and 3,000
       cycles later only the search and capture gates are open.
   * - overflow between windows
     - The replay decodes with ``WINDOW_PERIOD`` 3, ``WINDOW_LENGTH`` 1 and
       ``EMPTY_WINDOWS`` 0. Between windows 300 samples come at twice the
       rate. The dropped-sample count rises, ``SAMPLE_DROPPED`` is set, no
       abort is counted and the mode stays tracking between windows. The
       next window opens as many raw samples late at the pins as were
       counted dropped, within the tolerance below, and the block returns to
       acquisition when that empty window closes.
   * - overflow during demodulation
     - 400 samples at twice the rate while the subframe is demodulated must
       abort it, with no result. Both the overrun and the overflow come, so
       ``SEARCH_OVERRUN``, ``ABORTED`` and ``SAMPLE_DROPPED`` are all set.
   * - overflow alone
     - A burst at 10 ns a sample that fills the receive FIFO before the next
       decimated sample can come early, started just after raw sample
       8d + 7 while a subframe is in progress. ``ABORTED`` and
       ``SAMPLE_DROPPED`` are set, both counts rise, ``SEARCH_OVERRUN`` stays
       clear, and no result follows.
   * - samples at 1.75 times the rate
     - First 800 samples at 1.5 times the rate, which overrun nothing and
       keep the subframe, then samples at 1.75 times while it is in
       progress. ``SEARCH_OVERRUN`` and ``ABORTED`` are set, the abort count
       rises, ``SAMPLE_DROPPED`` stays clear, no confirmation is accepted and
       no result or strobe follows. Back at the specified rate and with no
       reset, a replay in the running stream decodes exactly.
   * - spacing at the limit
     - Decimated samples exactly 39 cycles apart from raw sample 0 leave
       ``SEARCH_OVERRUN`` clear, and the case decodes exactly. At 38 cycles
       apart with no subframe in progress ``SEARCH_OVERRUN`` is set and no
       abort is counted.
   * - ``rst_core_n`` during overruns
     - ``rst_core_n`` alone with ``SEARCH_OVERRUN`` set and an early sample
       in flight. Every sticky bit and counter reads 0 after the release,
       acquisition resumes, and with every later sample early
       ``SEARCH_OVERRUN`` is set again, but not within the first 100
       decimated samples after the release.
   * - ``CLEAR_STATUS`` across an overrun
     - The write is moved one cycle at a time, over 14 offsets, across the
       overrun caused by one early sample. Which write meets the overrun's
       own cycle is not visible at the ports (see Not covered), so
       ``SEARCH_OVERRUN`` must read 1 after the earlier writes and 0 after
       the later ones, with exactly one change between them.

On a copy of the RTL whose ``ID`` reads 0x534C_0105, as releases 1.0 to 1.2
do, ``test=registers`` failed with the all-layer revision named as the field
that missed.

Figures
=======

The figures are printed as ``FIGURE name value`` lines.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - figure
     - how it is measured
     - limit
   * - ``result_latency_cycles``
     - ``clk_core`` cycles from the ``clk_rx`` edge that takes the
       subframe's last raw sample (8 s + 15,359, with s from the header) at
       the pins to the first edge with the header beat on ``res_tdata`` and
       ``res_tvalid`` high, printed by every run that checks a decode
     - 11,520
   * - ``search_cycles_per_sample``
     - ``SEARCH_CYCLES`` over ``SEARCH_SAMPLES``, read in the workload after
       the search region has closed, to three decimals
     - 60
   * - ``full_load_from_ns``, ``full_load_to_ns``
     - the workload's first ``STATUS`` poll with all four gates open, and
       the arrival of the subframe's last sample
     -
   * - ``idle_from_ns``, ``idle_to_ns``
     - 0.1 ms of the workload after every gate has closed, with ``STATUS``
       read every 112 cycles
     -

Because the workload takes samples at exactly 60 cycles a decimated sample,
the search figure is not raised by the rounding of the two periods (65.104 ns
over 8.680 ns is 7.5004).

Tolerances and model figures
============================

The bench allows for two delays that the specification leaves open. The
receive FIFO's delay from the pins to the core is not specified, so the
realigned window must be seen open no earlier than the arrival of its first
sample and no later than four raw samples after it, and likewise at its
close. ``sf_strobe`` marks the end that the search estimated, so it must come
within 16 decimated samples plus 120 cycles, either side, of the arrival of
the refined subframe's last sample.

The candidate count and the metric of the last accepted confirmation in
``SEARCH_CANDIDATES`` are typed into the bench from a run of the model's
search over each case. Only ``store_resume`` drops a confirmation.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - candidates
     - metric
   * - ``workload``
     - 2
     - 28,668
   * - ``offset_high``
     - 2
     - 39,564
   * - ``offset_low``
     - 2
     - 34,635
   * - ``crc_fail``
     - 3
     - 37,843
   * - ``payload2``
     - 2
     - 24,709
   * - ``low_snr``
     - 2
     - 17,153
   * - ``low_snr_lane3``
     - 2
     - 12,519
   * - ``low_snr_lane7``
     - 2
     - 16,597
   * - ``adjacent``
     - 4
     - 21,034
   * - ``mid_period``
     - 3
     - 37,465
   * - ``low_snr_lane0``
     - 2
     - 12,678
   * - ``low_snr_lane6``
     - 2
     - 10,512
   * - ``traceback_start``
     - 2
     - 12,880
   * - ``traceback_run_in``
     - 2
     - 14,968
   * - ``metric_hold``
     - 2
     - 17,719
   * - ``search_settings``
     - 2, and 1 at threshold 0x9F28
     - 41,324
   * - ``offset_alias``
     - 3
     - 45,487
   * - ``hold_pair``
     - 3
     - 20,233
   * - ``store_resume``
     - 4, and 5 at ``BIN_LANES`` 13
     - 45,690

Run time
========

The sign-off tool allows 40 s for all runs together, because the gate-level
runs and the mutants repeat them. Most of that time goes into decodes, and a
decode from raw index 0 takes about 1.45 ms of simulated time, 0.4 ms of it
noise ahead of the subframe. The stream-break run replays its case ten times,
and the resets run replays its case twice after the resets in mid-traffic.
Those replays start at line 5,120 (see Testbench), which saves 61,440 raw
samples or 4.0 ms. The replay of ``search_settings`` at threshold 0x9F28 ends 200
decimated samples after the subframe's last sample, because a result must
leave within 192, and no longer runs 200 decimated samples past the end of
the file. These changes make room for ``metric_hold`` in ``test=crc_fail``.
The runs then simulate 10.6 ms in ``test=stream_break``, 9.3 ms in
``test=mid_period,stop_merged``, about 5.8 ms each in ``test=crc_fail`` and
``test=payload2``, 5.4 ms in ``test=offset_high,offset_alias,hold_pair``
(1.25 ms of it for ``hold_pair``), and at most about 3.2 ms in each of the
others. On a machine shared with other jobs, at a load average
of 8 to 10 on 15 cores, the twelve runs took 49 s together in the sign-off
tool's bench check, against 56 s for the bench before these changes at a
similar load. With ``hold_pair`` added, the same check gave
``rtl_simulation_s`` 30.1 at a load average of about 4. ``store_resume``
adds 2.24 ms to ``test=adjacent``, because it waits up to decimated index
4,300. With it the check gave 45.4 s at a load average of about 4.5, over
the 40 s, of which the entry ``test=adjacent,store_resume`` took 3.7 s. The
runs have not been timed on an idle machine.

Not covered
===========

The bench cannot place a command in the same cycle as a counted or sticky
event, because the command's crossing delay is not visible at the ports. A
read registered within a setup time of a core reset does not arise in a
simulation without delays. A spurious command after ``rst_core_n`` alone would
act while the counters are already clear, so only the ``rst_axi_n`` case of
review S3 is observable. Every run of the sign-off bench uses ``BIN_LANES``
5, and only ``test=store_resume`` is run at 13. The other cases have
expected results for 5 lanes alone, and the overrun steps of the
stream-break run assume the evaluation of 39 cycles that 5 lanes give.
``SEARCH_SHIFT`` and ``SEARCH_THRESHOLD`` reach the search at one setting
each besides their reset values. No run lasts 2^23 decimated samples (about
4.4 s), so a store run longer than half the index range is checked only by
the unit bench ``tb_capture`` (``tests/unit/control``, in ``make unit``). It
streams 2^23 + 4,096 consecutive samples into the unit and, after each one,
requires ``store_start`` to be the oldest index that the store holds. It
reads the words of ``store_start`` and ``stored_index`` back at chosen
points, and then checks a release and a run across the top of the index
range. On the RTL of commit 5246a02, where ``store_start`` stayed at the
run's first index, it fails from the 2,049th sample on. Scan shift is checked by its own
simulation, and review findings R9, R15, R16, R17 and R18's port budgets by
the flow and sign-off timing.

The receive FIFO overflows only when samples arrive faster than the
specification's rate, so the bench sends short bursts at twice the rate or
faster. How
many samples are dropped depends on the phase of the two clocks and on how
early the FIFO reports full, so the count is checked against the delay of the
next window and is otherwise only required to be above 0.

The workload run is also simulated on the final netlist for the activity of
the idle ratio (doc/checks.rst, Idle ratio), and the reset check and the scan
shift simulation run on the final netlist too. Two weaknesses were found on
the way. The bench drives every reset low from time 0 with no earlier high
level, so a two-state simulator sees no reset edge, and the gate-level run
needs Verilator's ``--x-initial-edge`` to reset the regions behind closed
gates. The RTL assertions below have no reset disable. With registers
started at random values and the edges at time 0 fired, they fail at time 0,
while every region is still in reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - assertion
     - change that it needs
   * - ``search.sv`` line 390, ``sample_spacing`` (release 1.1 only)
     - ``disable iff (!rst_n)`` in the property
   * - ``search_select.sv`` line 275, ``pending_overflow``
     - ``disable iff (!rst_n)`` in the property
   * - ``fft128.sv`` line 279
     - ``rst_n`` added to the condition of the enclosing ``if``
   * - ``sram_sp_512x32.sv`` line 34, ``sram_sp_256x32.sv`` line 34,
       ``sram_sp_256x64.sv`` line 34, ``sram_dp_256x32.sv`` line 53
     - the wrappers have no reset, so each needs its unit's ``rst_n`` as a
       new port and in the condition of the ``if``, more than one line

In a copy of release 1.1's RTL with those changes, every run of the bench
was run from random start values (seeds 1 and 2, ``--x-initial-edge``) with
every other assertion on. Each passed except the stream-break run, whose only
failure was the ``sample_spacing`` assertion during the overflow step (see
Overrun of the search). With that run continued past the assertion, the rest
of its checks passed. The search no longer has ``sample_spacing``, and the
overrun assertions in ``sequencer.sv``, ``column_skip`` in ``demod.sv`` and
``metric_hold`` in ``decoder.sv`` hold while ``rst_n`` is low by their own
condition, so they need no change.

At high SNR a secondary detection lane that loses half its terms still
decides the true ID, so a lane is only tested by a case near the limit. The
cases at -1 dB have IDs with N_ID(1) mod 8 of 0, 1, 3, 6 and 7, and the
other cases 2, 4, 5 and 7, so the lanes of 2, 4 and 5 score the true ID only
at high SNR. The case generator requires the true ID's metric in
``low_snr_lane0`` and ``low_snr_lane6`` to be below twice the next highest.
A copy of the RTL in which lane 0 or lane 6 drops its odd terms failed
``test=offset_high`` or ``test=offset_low`` on that case with another ID.

Overrun of the search
=====================

A decimated sample that reaches the search while it still evaluates the one
before is a stream break and sets ``SEARCH_OVERRUN`` (:doc:`interface`,
Search overrun). The stream-break run checks it with the steps listed
above, and no step holds an assertion off. The design checks itself with
three assertions in ``sequencer.sv``: ``overrun_break`` (an overrun that the
sequencer takes breaks the stream in its cycle), ``overrun_status``
(``SEARCH_OVERRUN`` is set in the next cycle) and ``overrun_flush`` (in
acquisition or with a window open, and with the capture region clocked, the
flush comes two cycles after the overrun).

At 1.5 times the specified rate decimated samples come 40 or 41 cycles apart
and every one is evaluated, so the overrun steps use 1.75 times. The steps
at the limit and around ``CLEAR_STATUS`` place every ``clk_rx`` edge a
quarter period after a ``clk_core`` edge and a whole number of cycles after
the one before, so that the receive FIFO delivers the raw samples with
exactly the spacing of the edges that follow them.

Release 1.1 had no overrun status. Its bench held every design assertion off
(``$assertoff``) during the overflow step, because the search's
``sample_spacing`` assertion failed there, and judged only the ports.

Known mutation survivors
========================

The mutants are drawn from the RTL as Yosys reads it and simulated without
the design's assertions, so only the ports can catch one. The release 1.3
bench catches 29 of the 30 drawn over all modules and 17 of the 20 in control
logic, and four survive. The table gives each fault, where it is drawn, and
the test that now holds it or the reason why the ports cannot show it.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - fault
     - place
     - test or reason
   * - a path metric bit lost while the trellis is held
     - ``viterbi_acs.sv`` line 31, bit 13 of state 1 cleared in every
       cycle without a step or a clear
     - The trellis steps on every cycle of a pass, so the fault acts only
       after step 191, while the best-state scan reads the metrics. With bit
       13 of state 1 set the scan takes state 1, and the result changes only
       when the traceback from state 1 gives other bits than the traceback
       from the best state. In the strong cases the bit is set but the
       traceback converges, and at the decoder's limit the metrics mostly lie
       near 0x4800 to 0x5F00, with the bit clear. The case ``metric_hold``
       has both, with 0x61C8 for state 1 against 0x616A for the best state
       16, and the generator requires both. It is now caught by
       ``test=crc_fail``, where the mutated design sent the received CRC
       0xB4FD for the expected 0xB4D2 in the payload beat of that case. The
       assertion ``metric_hold`` in ``decoder.sv`` also holds every metric
       while the trellis neither steps nor clears, and a copy of the RTL with
       the fault failed it in ``test=workload``.
   * - a repeat power bit set in every window
     - ``search.sv`` line 392, bit 11 of ``repeat_power`` stuck at 1
     - The bit changes R only when the repeat lanes' largest power has it
       clear, and then by 2^21 / E, and R acts only on the choice between
       two confirmations inside one hold. In the model's search over the
       other cases only ``offset_alias`` has such a hold, with scores 44,531
       apart and the bit set in both repeats. The case ``hold_pair`` has
       two subframes whose scores differ by 703, with the bit clear in the
       losing repeat (E 1,545, so R rises by 1,357), and the generator
       requires that the bit decides the hold. It is now caught by
       ``test=hold_pair``, where the mutated design sent the result of
       N_ID_SL 117 instead of 251 and ``SEARCH_CANDIDATES`` read metric
       20,074 for 20,233.
   * - a broadcast-channel column that starts before the store resumed is
       transformed instead of skipped
     - ``demod.sv`` line 219, ``window_skip`` never set
     - The store resumes part way into the column's window, so the column is
       transformed from partly stored samples. Its soft bits are no longer
       zero but mostly right, and the decoder absorbs them. The model gave
       the same second result with and without the fault for 90 back-to-back
       pairs at -1 to 3 dB, and for one other pair only at some resume
       points. That pair on the mutated design sent the same results, 1,310
       cycles later, and the latency is bounded, not fixed. The rule is held
       by the assertion ``column_skip`` in ``demod.sv``, checked as each
       column leaves ``JOB_WAIT``. A copy of the RTL with the fault failed it
       in ``test=adjacent``.
   * - a channel-estimate multiply issued outside the 72 DMRS slots
     - ``demod_psbch_estimate.sv`` line 190
     - The extra multiply comes in the lead-in slot or while the estimate is
       idle. Its result is neither stored nor pushed, and the estimate takes
       the multiplier's results only in its own slots.
   * - the second primary angle reloaded on every cycle
     - ``demod_timing.sv`` line 83
     - Its source holds still from the timing start until the angle is taken.
   * - a segment multiple passed on during a search flush
     - ``search_multiples.sv`` line 83
     - Accumulation is stopped by the flush one stage later, and the window
       must refill before the next candidate. This holds for the flush of a
       search overrun as for any other.

A wrong traceback start state and bits emitted during the traceback run-in
are shown by ``traceback_start`` and ``traceback_run_in``. In a copy of the
RTL whose best-state scan took every candidate, so that the traceback started
from state 63, ``test=crc_fail`` failed on ``traceback_start`` (payload and
``crc_ok``). In a copy that emitted every traced bit, it failed on
``traceback_run_in`` (``crc_ok``), while ``crc_fail`` itself still passed,
because there the run-in repeats the decided bits and ``crc_ok`` stays 0.

Netlist runs
============

``scripts/netlist_bench.sh NETLIST TEST...`` builds the bench against a
final netlist and runs the named tests on it, with the cell models, SRAM
models, random start values (seed 11) and ``--x-initial-edge`` of the
workload's netlist run. A run passes when its last bench line is
``BENCH PASS`` with no failure or failed assertion before it, and the script
fails when any run fails, runs past its time limit or cannot be built. It
reuses its build while the netlist, the bench and the script are unchanged.

On run 016's final netlist the five runs that hold the later checks passed.
The stream-break run passes there as on the RTL, and the netlist has no
assertion to report the overrun of the search. The build took 476 s with
two jobs. A copy of the netlist with ``res_tdata[63]`` stuck at 0 failed
``test=offset_high`` with a header beat that lacks its tag.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - run
     - result
     - simulation time
   * - ``test=stream_break``
     - pass
     - 443 s
   * - ``test=registers``
     - pass
     - 144 s
   * - ``test=offset_high``
     - pass
     - 121 s
   * - ``test=offset_low``
     - pass
     - 160 s
   * - ``test=crc_fail``
     - pass
     - 243 s

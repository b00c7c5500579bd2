=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second reading of the
plan added four cases (S1 to S4). The table keeps each finding, its failing
case, its severity, the fix and the test or run that covers it. Bench runs
are named by their plusargs (``test=NAME``); flow runs by their record in
``runs/``.

Serious findings
================

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - #
     - failing case
     - fix
     - covered by
   * - R1
     - The broadcast channel is transform-precoded over 72 subcarriers.
       Demapping equalized subcarriers directly gives unrelated LLRs and
       every CRC fails; a direct 72-point DFT at one multiply a cycle would
       be 37,000 cycles late.
     - A 72-point inverse DFT as a prime-factor 8 x 9 transform after the
       equalizer, in the FFT store's second bank.
     - ``test=workload`` decodes a random non-zero payload with CRC pass, bit
       exact with the model; ``test=payload2`` decodes a second payload.
   * - R2
     - The codeword passes a channel interleaver with one column per PSBCH
       symbol, the punctured last one included. LLRs read in storage order
       land on the wrong mother-code bits.
     - The demapper descrambles in transmission order, de-interleaves,
       leaves the punctured column at zero and accumulates into mother-code
       positions.
     - ``test=workload``, ``test=payload2``.
   * - R3
     - Subcarriers sit at (k + 1/2) x 15 kHz with the phase restarted each
       symbol. Left in, each bin holds about 40% of its element's power;
       taps without the shift put zero offset one lane high.
     - The rotator removes exp(j pi n / 128) per symbol; the search taps are
       built from the shifted waveform.
     - ``test=workload`` (+4 kHz), ``test=offset_high`` (+15 kHz) and
       ``test=offset_low`` (-15 kHz) report the expected lane and decode.
   * - R4
     - A strong signal at -30 kHz (the lower edge with the planned 9 lanes)
       lifts lane 0 23 samples early and again 114 samples later, which
       passes the repeat check with the timing off by more than the cyclic
       prefix.
     - Only the largest value over every lane and both roots within 64
       samples either side becomes a candidate; a confirmation during
       demodulation is counted and dropped.
     - ``test=offset_high`` and ``test=offset_low`` at 25 dB, +15 and
       -15 kHz (the edges of the range with ``BIN_LANES`` 5), check the
       reported timing and lane exactly.
   * - R5
     - ``rst_rx_n`` held after confirmation, or a stopped stream, leaves
       ``demod`` waiting behind a write pointer that never moves, with three
       gates open through idle.
     - A stream break (rx reset, dropped sample or 120 cycles without a
       sample) before the subframe's end aborts it, releases the freeze,
       flushes and re-arms.
     - ``test=stream_break``: aborted status, gates closed, the next
       window decodes.
   * - R6
     - The decoder region looked idle between demapper bursts, and the
       capture region could close while ``demod`` still read the store.
     - A gate stays open while any user of its memories is active; each SRAM
       wrapper asserts that it is never selected while its region is closed.
     - The wrapper assertions are live in every bench run.
   * - R7
     - ``res_tready`` low for 200 ms holds half a result, keeps the decoder
       region open and stalls or overwrites later results.
     - ``result_out`` on the ungated branch holds a whole two-beat result; a
       result that finds it full is dropped, counted and flagged, and the
       regions close regardless.
     - ``test=backpressure``.
   * - R8
     - An asynchronous reset of one domain changes registers that a live
       neighbour samples, which static timing does not check.
     - Other domains see a reset only through a synchronizer, except the
       AXI-side settings, which an assertion of ``rst_axi_n`` can clear while
       the core loads its copies; the sequencer works from copies of the
       control registers; the interface states
       what a read returns before the synchronizer switches.
     - ``test=resets`` (each reset alone at several phases, with an access
       in the first cycle after release); the crossing check with the reset
       scheme.
   * - R9
     - A 50 um channel between facing 512x32 SRAMs must hold about
       11,500 um2 of registers and hold cells and 376 pins; 40 um channels
       fail global routing on this kit.
     - Channels of at least 100 um at a pin edge and 150 um between facing
       SRAMs, with write registers and hold cells at the channel mouth.
     - Channel density at the first placement (``runs/`` record 001) and a
       global route of the placed database with no overflow (record 011).
       The global route after the clock tree is still to be run.
   * - R10
     - An idle ratio taken over the whole workload reads about 23% for a
       design that meets 15% of full load.
     - Full load is the window with all four gates open, from the
       demapper's first LLR write to the subframe's last sample; idle is a
       window between sync windows with every gate closed.
     - The idle-ratio script on the final netlist, with both windows named in
       its report.

Minor findings
==============

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - #
     - failing case
     - fix
     - covered by
   * - R11
     - A one-cycle ``clk_core`` event between two ``clk_axi`` edges is missed,
       and a one-cycle ``clk_axi`` command acts twice in ``clk_core``.
     - Events cross as levels or toggles; counters and sticky bits live in
       ``clk_core``; commands are edge-detected there.
     - Every run compares the event counters exactly.
   * - R12
     - Raw LLRs leave about 14 scattered reads per trellis step on a
       single-port SRAM.
     - The demapper accumulates into mother-code positions, three soft values
       a word.
     - ``test=workload`` latency figure.
   * - R13
     - The scrambling generator's 1,600-step start takes most of the
       decoder's budget.
     - It starts when the ID is known.
     - ``test=workload`` latency figure.
   * - R14
     - A core reset between the two beats leaves a fragment that a receiver
       can misread.
     - A first-beat tag in the header; the interface says the receiver drops
       a fragment.
     - ``test=resets``.
   * - R15
     - In ``shift`` the crossing paths become single-clock paths with about
       1 ns of tree skew; exceptions on pins would also hide them.
     - Crossing exceptions written between clocks; hold repaired in
       ``shift``.
     - Sign-off timing in ``shift``.
   * - R16
     - The ``rx_`` hold budget was stated at the fast corner, but the slow
       corner's tree is about twice as slow.
     - ``clk_rx`` latency with driver and mux under 1.8 ns at the slow
       corner, or delay cells on the ``rx_`` inputs.
     - Sign-off hold on the ``rx_`` inputs at both corners.
   * - R17
     - The root mux and port driver cost about 0.32 ns, and a branch point
       above the keep-out spread the tap distances by 0.2 ns.
     - Branch point at the die centre with equal branches; root 0.3 ns and
       regional trees at most 0.9 ns.
     - The insertion-delay, skew and gate-window scripts on the routed
       database.
   * - R18
     - The AXI input and output budgets (8.7 + 8.7 ns) exceed the 16.84 ns
       left after uncertainty; the east internal budget is 4.92 ns.
     - Every AXI output comes from a flip-flop with no same-cycle path from
       an AXI input; ``res_tready`` reaches only the output registers.
     - Sign-off port budgets in ``func``.

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - #
     - failing case
     - fix
     - covered by
   * - S1
     - A stream break after the subframe's last sample is stored discards a
       subframe that needs no more samples, although about 7,000 cycles of
       work remain.
     - A break after the end flushes only the front end and the search; the
       freeze, demodulation and decoding go on.
     - ``test=stream_break`` with a break just after the end: the result
       leaves.
   * - S2
     - Nothing aligns the periodic window with the sync subframe: a window at
       0, 160 and 320 ms never meets a subframe at 80, 240 and 400 ms.
     - Continuous search until the first confirmation, realignment of the
       window timer at each confirmation, and a return to continuous search
       after a set number of empty windows.
     - ``test=mid_period``.
   * - S3
     - Resetting one domain alone after an odd number of commands toggles the
       command bit or clears the core's previous value, so the core executes
       a command that software did not issue.
     - Command edges are ignored while either domain is in reset, and the
       previous value is loaded from the toggle after release.
     - ``test=resets`` after an odd number of commands.
   * - S4
     - A sync subframe directly after another is confirmed while the first
       is frozen, so symbol 0 of the second is decoded with stale samples.
     - The store records where continuous storage began; a PSBCH symbol
       that starts before it gets zero LLRs, and a confirmation whose
       primary symbols start before it is dropped.
     - ``test=adjacent`` at 3 dB, and ``test=store_resume`` at ``BIN_LANES`` 5
       and 13 (``make bench-lanes13``).

Floorplan revision
==================

The first floorplan stood the survivor, LLR, FFT and DMRS stores as shelves
from the east edge with logic on both sides of each. The first full pass
(runs 014 and 016) reached a routed, DRC- and LVS-clean database whose misses
share that cause, and the findings below were read off it. The floorplan was
then rewritten with one rule (doc/flow.rst, SRAMs). The revised arrangement was
read before it was run by a reviewer who had no part in it and had only the
requirements and the floorplan section, working fits, channels, tree paths and
nets that turn round a store (F4 to F8).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Every SRAM obstructs Metal1 to Metal4, so no vertical signal layer
       crosses one. The east shelves put decoder and demodulation logic on
       both sides of each store, and nets and clock leaves were routed round
       their west ends: setup -2.59 ns over 239 endpoints, 128 slew and 81
       capacitance violations, insertion delay 3.162 ns and skew 0.872 ns
       (run 016).
     - serious
     - Stores against the north or south edge or in the west column, each
       unit on the pin side of its stores (doc/flow.rst, SRAMs).
     - Global-route probe and routed run of the revised floorplan (run 017).
   * - C2
     - ``result_out`` was placed at the north centre, about 1 mm from its
       east pins, against the data flow and the 4.92 ns east budget inside
       the block.
     - serious
     - East pins in a 500 um band beside the decoder, which writes the
       result, so the placer draws ``result_out`` there.
     - Placement of run 017, east port budgets in sign-off.
   * - C3
     - Floorplans were judged at placement, whose parasitics ignore macro
       obstructions. Run 014 read 3.142 ns of insertion delay placed and
       3.499 ns routed.
     - serious
     - ``make probe`` routes the tree database globally and reports setup in
       both modes and the clock figures with global-route parasitics. On run
       016's tree database it read -2.71 ns and 3.136 ns, against -2.59 ns and
       3.162 ns routed.
     - ``runs/017``.
   * - C4
     - The ECO's incremental detailed route stopped on pins without access
       points (DRT-1231) next to cells that the repair had placed, three
       times on run 016, and clearing more nets made it worse.
     - serious
     - See doc/flow.rst, Timing ECO. The leftover global-route wires of the
       antenna repair were the cause; they are cleared before the detailed
       route.
     - The ECO stage of ``make signoff``: in run 019 it routed 742 nets to 0
       violations with no stop, but left eight trunk nets open, which it now
       routes again (runs 019 and 020); in run 023, a clean checkout's
       ``make signoff``, it routed 1,212 nets to 0 violations and the
       sign-off found no open net (``lvs``, ``routing`` and ``parasitics``
       pass).
   * - C5
     - In ``shift`` the ``clk_rx`` registers arrive about 1.7 ns ahead of the
       ``clk_core`` mean, so the port skew of ``clk_scan`` reads 1.66 ns against
       1.2 (run 016).
     - serious
     - A target latency for each root in each mode (doc/flow.rst, Trunk),
       built at the tree stage: ``clk_rx`` padded at its root towards 1.6 ns,
       under the 1.8 ns ``rx_`` hold bound and within 0.9 ns of the
       ``clk_core`` mean.
     - Sign-off port skew in ``shift``, hold on the ``rx_`` inputs in
       ``func``: ``clocks`` passed all 16 items in run 019, with the
       ``clk_rx`` mean at 1.502 ns against 2.377 ns for ``clk_core`` after the
       tree.
   * - C6
     - Bench gaps that could still force an RTL change: no abort while the
       decoder region is awake, two secondary detection lanes that never
       score the true ID, no receive FIFO overflow, ``EMPTY_WINDOWS`` 0 and
       non-reset ``SEARCH_THRESHOLD`` and ``SEARCH_SHIFT`` never tried, and RTL
       assertions without a reset disable switched off in random-start runs.
     - minor
     - Directed bench runs and assertions (doc/verification.rst).
     - The bench runs listed there, on the RTL and on the final netlist.
   * - C7
     - Mutants that a port-visible case can kill survive: the traceback start
       state and run-in near the decoding limit, and the two unscored lanes.
     - minor
     - Cases near the decoding limit for each.
     - Mutation runs; the remaining survivors are listed with the reason in
       doc/verification.rst.
   * - F1
     - Demodulation needs about 0.81 mm2 at a density of 0.60 and only
       0.27 mm2 fits in the FFT channel and beside the stores, so it cannot
       share the middle with the search. Open capture channels would draw
       other units' cells deep between two SRAMs.
     - serious
     - Demodulation in the middle above the keep-out, the search in the
       north-west, capture channels blocked beyond a 40 um strip at each pin
       edge.
     - Global-route probe of run 017 with each unit's placed extent.
   * - F2
     - A DMRS and LLR stack on the east edge would be a shelf again, with the
       demapper's read-modify-write of the LLR store sent round its end.
     - serious
     - DMRS store on the south edge west of the keep-out, the LLR store alone
       on the east edge with its writer and reader on its pin side.
     - The same probe.
   * - F3
     - AXI and east inputs with a 0 ns minimum delay against 2.4 ns of
       insertion delay would miss hold by about 2.5 ns.
     - none
     - None needed: each port budget counts from the clock's mean arrival
       inside the block, and the first full pass met hold at these ports.
     - Sign-off hold at the fast corner.
   * - F4
     - The free area was stated as about 2.84 mm2. With the 10 um row stop
       round every SRAM, the blocked channel middles and gaps, and whole rows
       only, the rows cover 2.774 mm2 against 2.79 mm2 that the regions need
       at a density of 0.60, and the capture strips (0.044 mm2) serve capture
       alone.
     - minor
     - None to the outline, which the specification fixes. A density of 0.60
       is the placer's target, not a bound, and placement spreads the
       remainder. The stated free area is corrected in doc/flow.rst.
     - Placement and global route of run 017 without overflow.
   * - F5
     - At a density of 0.60 the decoder needs the east from about x = 1,652 um
       over the full 1,142.6 um between the LLR and survivor stores, so the
       demapper at the LLR store's west end and ``result_out`` at the east
       pins fall inside that area.
     - minor
     - None needed for routing: the demapper lies on the LLR store's pin
       side, where it writes, and ``result_out`` stands in three columns at the
       east pins (``flow/result_out.tcl``).
     - Placement of run 017 (each unit's placed extent in its record).
   * - F6
     - 212 of the FFT store's 372 pins, both clock pins among them, lie in the
       pocket under the LLR store, which opens west only. A demodulation cell
       placed above the LLR store that talks to those pins routes round the
       store's west end, about 1.1 mm for 0.27 mm.
     - minor
     - The pocket is a clock zone with a tree of its own rooted at its mouth
       (``flow/zones.tcl``). Setup and slew show any data net that turns
       round the store.
     - Global-route probe and routed timing of run 017.
   * - F7
     - The floorplan section did not say which tree clocks the LLR store,
       which two regions use.
     - minor
     - The decoder region clocks it, and the decoder gate opens from the
       demapper's first LLR write (doc/plan.rst, Memories). doc/flow.rst
       says so beside the store.
     - The SRAM select assertion in every bench run.
   * - F8
     - The netlist has 86,427 cells before scan, 2.7 times the first estimate
       of 32,000, and the die is 63% larger than the first plan.
     - none for the floorplan
     - The size follows the frozen RTL at ``BIN_LANES`` 5, and the outline is
       the specification's at freeze (``die_area_um2`` at most 3,850,000 um2).
     - The floorplan check (die area and utilization).

Release 1.0 at hand-off
=======================

Release 1.0 was read as an integrator reads a hard block at intake (H1 to
H6). The plan for release 1.1 (spare cells, decap, the abstract) was then read
by a reviewer who had no part in it and had the requirements, the plan and
release 1.0's figures (P1 to P5). None of these findings eases a target.
Run 027 is the development run of release 1.1 and run 028 its first clean
``make signoff``, which failed hold alone before the ECO's hold round. Run
029, a clean ``make signoff`` with the hold round, passed and is release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The abstract is one obstruction over the whole outline on every layer
       from Metal1 to TopMetal2, keep-out included, so the chip cannot place
       its process and temperature monitor in the keep-out without editing
       the block's view.
     - serious
     - The abstract leaves the keep-out free on Metal1 to Metal4 and on
       Via1 to Via3, and keeps it obstructed from Via4 up, where the block's
       Metal5 signals and supply straps cross it
       (``scripts/handoff_abstract.tcl``).
     - The LEF check in ``make views`` of runs 028 and 029. ``make lef-check-cases``
       fails an abstract in release 1.0's form.
   * - H2
     - The block has no spare cells, so a functional fix after tape-out
       has nothing to rewire in metal.
     - serious
     - Spare-cell groups in every region of rows, within 150 um of every
       row point, about 1% of the cells (doc/flow.rst, Spare cells).
     - The floorplan check's spare item in CI and in runs 028 and 029. It fails on
       the placed database less its groups (``make check-floorplan-cases``).
   * - H3
     - The rows hold plain fill only, for a block that switches about 97 mW
       at full load. The reason given (decap breaks M1.b) had no case on
       record.
     - serious
     - Decap before detailed routing where the grid analysis puts it, plain
       fill last (``flow/decap.tcl``). The timing ECO keeps the decap.
     - The design-rule checks of runs 028 and 029 (0 markers).
   * - H4
     - The integration notes' keep-out table listed four placement
       blockages beside the keep-out under the same title.
     - minor
     - A table of its own for the placement blockages, with the purpose of
       each.
     - The generated tables of run 029's views.
   * - H5
     - The README's placed-cell row stood against the 32,000 estimate with
       no reason.
     - minor
     - The row cites the specification's sizing, and spare cells, ties and
       decap are counted apart from the logic.
     - README of release 1.1.
   * - H6
     - The release bars' record check compared against the previous run's
       figures, because it ran before the full run wrote its own.
     - minor
     - ``make release`` runs only after the recorded full run has written
       ``runs/signoff.csv``, and the run record names the figures compared.
     - ``scripts/release_ready.py`` in ``make release``, which failed on an
       early report. Run 028 failed ``slack``, so no release bars ran on it;
       on run 029 the bars' ``record`` compared 21 of 21 items against run
       029's own figures.
   * - P1
     - Clearing Metal1 to Metal4 over the box still leaves a rectangular
       footprint, which a placer or a top's overlap check rejects, and a
       check on Metal1 to Metal4 alone passes an abstract with the upper
       layers wrongly cleared.
     - serious
     - The footprint on OVERLAP is the outline less the box. The check also
       requires Via4 to TopMetal2 obstructed over the box.
     - ``make lef-check-cases`` fails a full OVERLAP footprint and an
       abstract with the upper layers cleared.
   * - P2
     - Decap added with the fill after routing breaks M1.b against routed
       wires.
     - serious
     - Decap goes in before detailed routing, the ECO removes plain fill
       only, and plain fill goes in last.
     - The design-rule checks of runs 028 and 029 (0 markers).
   * - P3
     - Spares inserted after global placement are missing from CI's placed
       database, and fixed cells dropped into a placement already 64% full
       push cells aside in the decoder's add-compare-select logic.
     - serious
     - The groups stand at fixed sites after the power grid and before
       global placement.
     - CI's floorplan check and early sign-off on the placed database.
   * - P4
     - A spare flip-flop with a tied clock is an unclocked register, which
       the constraint checks reject.
     - serious
     - Each spare flip-flop is clocked from the tree of the registers around
       it, with data and reset tied, and is free for the tree builder.
     - ``constrained`` in CI's early sign-off and in runs 028 and 029, and
       the clock figures of run 029.
   * - P5
     - A README that names a release cannot land in the commit that was
       run, since the record is written by the run.
     - minor
     - The release is the commit that was run. The next commit holds only
       the record, the README, the generated documents and views.
     - Release 1.1: run commit dc02677, then a commit of the run's records
       alone.

Release 1.1 after sign-off
==========================

Release 1.1 was read again after its sign-off (K1 to K4), and the plan for
release 1.2, a metal-only change on release 1.1's database, was read before
any work on it (Q1 to Q5). Run 030 is the development run of release 1.2: the
ECO on the hold round's database of run 029, which a clean ``make signoff``
of release 1.1 rebuilds unchanged, and the sign-off of ``slss_eco`` on its
result. Run 031 is the clean checkout's ``make signoff`` of both levels at
commit b8e86b2, which gave SIGNOFF PASS for ``slss`` and ``slss_eco``:
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - ``clk_core`` skew is 0.554 ns against the 0.6 ns limit. Two spare
       groups at the die's west and east ends stretch the ungated branch's
       tree, and the balancing stage pads the search's zone tree only at its
       region's root.
     - serious
     - Open for a later release that rebuilds the layout: clock the far
       ungated groups from the nearest gated tree or a tap of their own, and
       pad a zone's root to its region's mean. A metal-only change cannot
       move the tree's cells. Release 1.3 splits the ungated branch and pads
       every root (M1, M4).
     - Runs 032 and 033 at the probe. Closed by run 042, release 1.3's
       release run: ``clk_core`` skew 0.342 ns and insertion 2.394 ns on
       the sign-off extraction (clock report).
   * - K2
     - The post-route ECO splits clock nets over the fanout limit and routes
       the trunk again, which moves the arrivals that its own hold repair saw,
       hence the second, hold-only round.
     - minor
     - Open for a later release that rebuilds the layout. Release 1.3 splits
       clock nets at the tree stage (M3) and routes only the round's own
       nets (M2).
     - Closed by run 042: no round split or routed a clock net, ``make
       clock-wires`` passed on 2,462 clock nets, and no hold round ran.
   * - K3
     - A decimated sample that comes while the search still evaluates the
       one before leaves its candidates and confirmations undefined, and
       below the rate at which the receive FIFO fills no status shows it.
     - serious
     - Release 1.2: the overrun is a fourth stream break and sets
       ``STATUS[6]`` ``SEARCH_OVERRUN`` (doc/interface.rst, Search overrun),
       built from spare cells in metal alone (``eco/overrun.py``).
     - The new bench steps (doc/verification.rst, Overrun of the search) on
       the patched RTL (``bench`` and ``gatesim`` of runs 030 and 031) and on
       the ECO's netlist (``make netlist-bench``, runs 030 and 031), and
       ``equiv`` of runs 030 and 031. They fail on release 1.1's RTL and
       final netlist (run 030).
   * - K4
     - The flip-flops that release 1.2 takes from the spares (``busy`` and
       ``SEARCH_OVERRUN``) have no scan input and are in no chain.
     - minor
     - Accepted: a spare flip-flop is a plain ``sg13g2_dfrbpq_1``, and a
       chain cannot be restitched in metal alone. doc/integration.rst, Scan,
       says so.
     - The scan shift check of runs 030 and 031 (eight chains, the same
       flip-flops as release 1.1). In release 1.3 both are ordinary RTL flip-flops, which the
       scan flow stitches with every other; the scan shift check passed on
       run 041's resumed build and on run 042, the release run (8 chains,
       11,540 flip-flops).
   * - Q1
     - The ``sample_spacing`` assertion of the search fires on the input
       that release 1.2 makes legal, so an over-rate bench step would need
       assertions off.
     - serious
     - The patch replaces it with three assertions of the new response in
       the sequencer (the break in the overrun's cycle, ``SEARCH_OVERRUN``
       in the next, the flush two cycles after it), and no step turns
       assertions off.
     - Every bench run of runs 030 and 031 on the patched RTL.
   * - Q2
     - At twice the rate the overrun aborts the subframe before the FIFO
       overflows, so the twice-rate step no longer shows a dropped sample
       alone, and a mutant of the overflow's break survives.
     - serious
     - A step whose burst fills the FIFO before the next decimated sample
       can come early: ``ABORTED`` and ``SAMPLE_DROPPED`` set,
       ``SEARCH_OVERRUN`` clear. The twice-rate step stays as the case where
       both are set.
     - The bench steps of runs 030 and 031, and ``mutants`` on the patched
       copy in run 031 (28 of 30 and 17 of 20, the same five survivors as
       release 1.1).
   * - Q3
     - Equivalence pairs registers by name, and a spare flip-flop keeps its
       spare's name.
     - serious
     - The two spare flip-flops take the resynthesised netlist's register
       names in the netlist and the database (no mask change). Each keeps
       its spare's name in the property ``spare_origin``, and
       ``[frozen]`` lists both names under ``except``.
     - ``equiv`` (6 of 6) and ``frozen`` of runs 030 and 031. Run 030's
       goals ``cells_added`` and ``cells_removed`` counted the two renames,
       and their bounds are now 2 with that reason; run 031 passed them.
   * - Q4
     - Which layers does ``frozen`` hold? The grid lies on TopMetal1 and
       TopMetal2, and on Metal1 to Metal5 only the patch's nets may move.
     - serious
     - ``[frozen]`` holds TopMetal1 and TopMetal2 with the cells, pins,
       outline and clock tree, and the goal ``nets_rerouted`` bounds the
       nets routed again to the 37 that the patch names.
     - ``frozen`` of runs 030 and 031 (10 of 10), the goal
       ``nets_rerouted`` (37), and the change view (Metal1 to Metal5 and
       Via1 to Via4 changed).
   * - Q5
     - One ``make signoff`` now builds release 1.1, the ECO and two
       sign-off runs, and release 1.1 alone took 4 h 14 min.
     - minor
     - The two sign-off runs go side by side, beside the own checks and
       views of both databases.
     - Run 031: the make itself ran 4 h 8 min (1 h 39 min to the stop
       after the first timing ECO round, 2 h 29 min on from there), and the
       two sign-off runs 1 h 27 min side by side.

Release 1.2 at hand-off
=======================

Release 1.2 was read as a block owner reads a metal-only release before the
next revision on every layer (L1 to L4), and the plan for release 1.3, a new
revision on every layer, was read by one reviewer who had no part in it
(M1 to M5), with each fault fixed in the plan before the work began. Run 032
probes release 1.1's tree with its ungated spare flip-flops cut, and run 033
is the development probe of release 1.3's tree.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Run 031 stopped at the first ECO round's extraction on a make
       variable defined twice and went on at the next commit with ``make
       -o eco``, so the release commit never ran as one ``make signoff``
       from a clean checkout.
     - minor
     - The release run of a revision is one uninterrupted clean-checkout
       ``make signoff``; a stopped run starts again from an empty build.
     - Closed by run 042, a clean checkout's uninterrupted ``make
       signoff`` of commit 230d089 beside the locked limits: SIGNOFF PASS,
       then ``make release``. Before it, run 037 (ab509b0) failed on
       setup and on the ``clk_scan`` port buffer. Run 038 (77f9ec8) met those
       two but missed the revision's clock targets. Run 039 (dd6d6e8) met the
       clock targets but missed slack at three endpoints after the
       post-route round, and the die-area goal, because the floorplan sized
       the die from the larger netlist. The die is now fixed at release
       1.1's outline, and a second post-route round repairs against the
       first's extraction. Run 040 (ed2de4f) stopped in the tree stage on a
       zone numbering, now by place (1d1830b). Run 041 (1d1830b) stopped in
       the first post-route round's routing, now incremental after its first
       routing round (bd3f307); its build, resumed at bd3f307, is not a
       release run. Its second round split a net that the repair counted
       over the fanout limit with an antenna diode, and ``slack`` failed at
       -0.139 ns, where the first round's database had passed; ``drc``,
       ``lvs``, ``goals`` and every other check passed except ``record``,
       which compared with release 1.2's figures. A round whose input meets
       every target now changes nothing (230d089), and in run 042 the
       second round handed the first round's database on.
   * - L2
     - ``ID`` still reads release 1.1's revision after release 1.2, because
       synthesis folded the constant into the read logic, so no metal-only
       change can set it.
     - serious
     - ``ID`` [15:12] is a metal revision from four kept tie cells behind
       ``metal_revision_bit``, placed beside a spare group, and [11:8] a
       layer revision of 2 (doc/interface.rst).
     - The ``test=registers`` step that reads every field of ``ID``; the
       synthesized netlist holds the four ties, each driving read logic;
       the view ``slss_revision.rst``, which fails on a replaced tie
       (``make revision-view-cases``). ``equiv`` passed 6 of 6 on run 041's
       resumed build and on run 042, the release run.
   * - L3
     - The core reset after its ``reset_sync`` is left to the repair step,
       with transitions of 0.9 to 1.2 ns at the slow corner.
     - minor
     - A planned buffer tree with one branch a region, built after global
       placement (``flow/reset_tree.tcl``).
     - ``scripts/reset_report.tcl``, which fails on a pin over 0.5 ns and on
       the cases of ``tests/cases/reset``: 0.13 to 0.28 ns at the global
       route of a tree database of release 1.3's RTL, against 0.60 to
       1.15 ns for release 1.1's, and 0.136 to 0.233 ns on run 035's routed
       and extracted database, and 0.138 to 0.153 ns on run 041's resumed
       build and on run 042, the release run.
   * - L4
     - Five mutants survive, and at least two look reachable.
     - minor
     - A better test for each survivor that an input can expose
       (doc/verification.rst, Known mutation survivors).
     - ``mutants`` of the bench as landed (doc/verification.rst): the case
       ``metric_hold`` in ``test=crc_fail`` catches the lost path-metric
       bit, so 29 of 30 and 17 of 20 are caught and four survive (run 042,
       the release run).
   * - M1
     - The ungated branch spans the die on its own registers, so keeping
       spares off it changes nothing, and the 800 um detour to the
       sequencer stays.
     - serious
     - The ungated branch split by place into subtrees with their own roots
       and padding (``flow/ungated_trees.tcl``).
     - Run 032: with the ungated spares cut, release 1.1's ungated tree still
       spans 3,069 um and its latest sink moves from 2.438 to 2.496 ns.
       Run 033: seven subtrees, the widest 1,641 um, skew 0.342 ns at the
       probe. Run 035, routed and extracted: eight subtrees, the widest
       1,548 um, skew 0.386 ns. Run 039, with the balance corrected by each
       root's offset from the extraction: skew 0.318 ns. Run 041 on the
       fixed die (resumed build) and run 042, the release run: skew
       0.342 ns.
   * - M2
     - Forbidding the post-route round's reroute of the trunk brings back
       run 019's open trunk nets, and keeping it moves arrivals after hold
       repair.
     - serious
     - The round routes only its own nets with every other wire held, a
       comparison of every clock net's wires before and after it is a step
       of ``make signoff``, and the hold round goes once it passes.
     - The comparison ``make clock-wires`` (doc/flow.rst, Timing ECO). Run
       035: the round on release 1.3's routed database ended clean in its
       third round and the comparison passed on 2,285 clock nets. Run 041
       (resumed build): both rounds clean, in four and three routing rounds,
       and the comparison passed on 2,462 clock nets. Run 042, the release
       run: the first round clean in four routing rounds, the second
       unchanged, and the comparison passed on 2,462 clock nets.
   * - M3
     - The tree builder leaves second-level clock buffers with 16 loads,
       which only the post-route round split.
     - serious
     - ``flow/clock_fanout.tcl`` clones such a driver at the tree stage,
       before the balance, and the probe fails on a clock net over 8 loads.
     - Run 032: 8 nets over 8 loads in release 1.1's tree. Run 033: none,
       after nine drivers were cloned. Run 035: none of 2,280 clock nets on
       the routed database. Run 041's resumed build and run 042, the
       release run: none of 2,457 clock nets, and ``electrical`` 19 of
       19.
   * - M4
     - An insertion target of 2.4 ns rests on a margin that no step
       provides.
     - minor
     - The target is 2.45 ns with the 5% derate, and the run record names
       the tree that sets the balance target.
     - Run 033 names ``clk_demod_tree`` (2.429 ns at the tree stage's
       global route); the probe read 2.555 ns. Run 035 names the same tree
       (2.410 ns) and reads 2.399 ns on the routed and extracted database.
       Run 039 names the same tree (corrected mean 2.301 ns) and reads
       2.376 ns. Run 038, balanced on the uncorrected estimate, read
       2.452 ns. Run 041 (resumed build) and run 042, the release run,
       name the same tree (2.285 ns) and read 2.394 ns.
   * - M5
     - ``make ci`` applies release 1.2's patches to a copy, which no longer
       apply once the sources hold the change.
     - minor
     - ``slss_eco``, ``eco/`` and its patch bench leave ``make ci`` and
       ``make signoff``.
     - CI of the landing that removes them.

Release 1.3 defects
===================

Five faults of release 1.3's sources, each shown by a failing case, are
D1 to D5. Each mend changes the architecture of one unit, so each stands here
with the test that fails without it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A clean subframe at +6,543 Hz, root 37, 5 lanes, is confirmed on an
       alias of its primary symbols 74 windows early and returns a wrong
       identity with ``crc_ok`` 0. At 13 lanes an alias in a lane nearer
       0 Hz outgrows a true peak near the edges of the range.
     - serious
     - The search holds a confirmed candidate for 256 windows and sends the
       one of largest score, and the lanes from 30 kHz rotate each half
       segment (doc/units/search.rst, Confirmation hold).
     - ``tests/unit/search`` at 5, 9 and 13 lanes with the failing inputs,
       the bench step ``test=offset_alias``, and a model sweep across the
       range at every accepted lane count with no subframe lost.
   * - D2
     - ``rst_rx_n`` asserted within a setup time of a ``clk_core`` edge while
       a sample is delivered clears the receive FIFO's core-side outputs
       asynchronously, so the window timer's 22 flip-flops can each take
       their old or new value.
     - serious
     - ``rst_rx_n`` reaches ``clk_core`` only through the ``rx_in_reset``
       synchronizer, which holds the read side cleared, and the write
       pointer crosses with one stage more (doc/units/rx_fifo.rst, Resets).
     - ``tests/unit/rx_fifo``: no core-side output changes between
       ``clk_core`` edges at 18 assertion phases. ``crossings`` with one
       entry for each reset.
   * - D3
     - ``rst_axi_n`` asserted as a clear command fires can clear some of
       the counters and sticky bits and keep others, because the arm is
       combinational on the asynchronously cleared ``axi_ready``.
     - minor
     - ``commands_armed`` is one flip-flop.
     - ``tb_registers``: ``rst_axi_n`` at every third of a cycle around a
       command, all cleared or all kept.
   * - D4
     - With ``WINDOW_LENGTH`` at least ``WINDOW_PERIOD``, ``CTRL`` 0 never
       turns the block off, because each opening restarts the open window.
     - serious
     - No window opens while ``ENABLE`` is seen at 0.
     - ``tb_sequencer`` and the bench step ``test=stop_merged``.
   * - D5
     - ``SEARCH_CYCLES`` grows by 4,015 in 4,008 open cycles after a
       reopening, because a decimated sample left in the front end starts
       the count before the flush.
     - minor
     - Both search counters start with the first sample after the flush.
     - ``tb_sequencer`` and the bench step ``test=search_count``.

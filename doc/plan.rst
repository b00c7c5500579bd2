=====================================
Pulasan-SLSS design plan
=====================================

Pulasan-SLSS is the LTE-V2X sidelink synchronization and broadcast-channel
receiver of the V2X modem. It takes 12-bit I/Q samples at 15.36 Msps from the
transceiver front end, searches them for the primary sidelink synchronization
signal (PSSS), demodulates the sync subframe and returns the decoded sidelink
broadcast channel (PSBCH) on a 64-bit result stream. Software controls it over
AXI4-Lite. The block is hardened flat in IHP SG13G2 as the level ``slss`` (top
module ``slss``) and runs from ``clk_core`` at 115.2 MHz, 60 cycles per
1.92 Msps sample.

The ports, registers and result beats are specified in :doc:`interface`.
This document specifies the units, their cycle budgets, memories, clocking,
resets, floorplan, power grid and scan.

Sample indexing
===============

Every timing figure in the block refers to one of two sample counts.

* The raw index counts the samples that ``rx_fifo`` delivers to ``clk_core``
  since the last release of its core-side reset. It is 32 bits wide and wraps.
* The decimated index is the raw index divided by 8 (``raw[26:3]``, 24 bits).
  The decimated sample ``d`` is computed from raw samples up to ``8d + 7``.

Because both counts follow the sample stream, every result that the block
computes is a function of the sample values and the raw index alone, and
never of the cycle on which a region was woken. The reference model relies on
this.

The sidelink sync subframe holds two slots of seven symbols. Each symbol has
a useful part of 128 decimated samples and a cyclic prefix of 9 samples,
except the first symbol of each slot (symbols 0 and 7), whose prefix is 10
samples. The subframe is 1,920 decimated samples long. With the subframe
starting at decimated index ``s``, the useful parts start at the offsets
below.

=======  ======================  =====================================
symbol   content                 useful part starts at (from ``s``)
=======  ======================  =====================================
0        PSBCH                   10
1, 2     PSSS                    147, 284
3        PSBCH                   421
4        DMRS                    558
5        PSBCH                   695
6        DMRS                    832
7, 8     PSBCH                   970, 1107
9        DMRS                    1244
10       PSBCH                   1381
11, 12   SSSS                    1518, 1655
13       PSBCH, punctured        1792
=======  ======================  =====================================

Units and data flow
===================

Sample data follows one path: the west pins, ``rx_fifo``, ``front_end``,
then ``capture`` and ``search`` side by side. ``demod`` reads the stored
subframe from ``capture`` and writes soft bits into the decoder's LLR memory.
``decoder`` hands the payload to the ``sequencer``, which forms the result and
passes it to ``result_out``.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``rx_fifo``
     - ``clk_rx`` write side, ungated ``clk_core`` read side
     - input registers, 8-entry asynchronous FIFO with Gray pointers, raw
       index, overflow count
   * - ``front_end``
     - capture region
     - 8:1 decimating filter, 16-bit I/Q, scaled 4-bit copy for the search
   * - ``capture``
     - capture region
     - 2,048-sample circular store in four 512x32 SRAMs, freeze, read port
   * - ``search``
     - search region
     - 128-sample window, one segment correlator per root, ``BIN_LANES``
       bin lanes, normalization, candidate selection, repeat check,
       confirmation hold
   * - ``demod``
     - demodulation region
     - fine timing and offset, rotator, 128-point FFT, secondary detection,
       DMRS channel estimate, equalizer, 72-point inverse DFT, QPSK
       demapping, descrambling and de-interleaving into the LLR memory
   * - ``decoder``
     - decoder region
     - LLR memory, wrap-around Viterbi, CRC-16
   * - ``sequencer``
     - ungated ``clk_core``
     - sync windows, wake and sleep of the regions, stream breaks, event
       counters and sticky status, result assembly
   * - ``result_out``
     - ungated ``clk_core``
     - two-beat result buffer on the east pins, ``sf_strobe``
   * - ``axi_slave``, ``reg_file``
     - ``clk_axi``
     - AXI4-Lite slave and control registers

Unit interfaces
===============

Every unit below runs on its region's gated copy of ``clk_core`` unless stated
otherwise, with ``rst_n`` the synchronized ``rst_core_n``. Pulses are one
cycle wide. A valid/ready pair transfers on a cycle in which both are high.
Signals that cross between two regions are timed as one clock, since every
region clock is a gated copy of ``clk_core``. A unit whose region is closed
holds its outputs, so a signal that another unit acts on must be qualified by
the producing region's state, as the sequencer does.

rx_fifo
-------

.. code-block:: systemverilog

   module rx_fifo (
     input  logic        clk_rx,
     input  logic        rst_rx_n,        // raw port
     input  logic        clk_core,
     input  logic        rst_core_n,      // raw port
     input  logic [23:0] rx_data,         // {I[11:0], Q[11:0]}
     input  logic        rx_valid,
     output logic        sample_valid,    // clk_core, pulse
     output logic [11:0] sample_i,
     output logic [11:0] sample_q,
     output logic [31:0] sample_index,    // raw index of this sample
     output logic        sample_dropped,  // clk_core, pulse, one per dropped sample
     output logic        rx_in_reset      // clk_core, level, synchronized
   );

The write side registers ``rx_data`` and ``rx_valid`` on ``clk_rx`` and
writes every valid sample into the FIFO, or drops it when the FIFO is full.
Each drop toggles a flag that crosses to ``clk_core`` through a synchronizer,
so every drop gives one ``sample_dropped`` pulse. The write side is held in
reset while either ``rst_rx_n`` or ``rst_core_n`` is low, and the read side
only by ``rst_core_n``. Each reset asserts asynchronously and is released
through a ``reset_sync`` on its side's clock. The read side learns of
``rst_rx_n`` through a synchronizer and is then held cleared, and the write
pointer and the drop toggle cross with one stage more than that indication,
so the pointers restart together at zero and the read side never takes the
cleared pointer for a sample. Samples in the FIFO or in the input registers
at a reset are lost and give no ``sample_dropped`` pulse. ``rx_in_reset`` is
high from the assertion of ``rst_rx_n`` until the write side has left that
reset, holds the read side cleared, and the sequencer takes its rise as a stream break, which aborts a subframe
whose last sample is not yet stored. The read side reads at most one sample
every 4 cycles and counts the raw index from 0 after each release.

front_end
---------

.. code-block:: systemverilog

   module front_end (
     input  logic        clk, rst_n,
     input  logic        flush,           // pulse: clear the filter
     input  logic [3:0]  search_shift,    // scaling of the 4-bit copy
     input  logic        sample_valid,
     input  logic [11:0] sample_i, sample_q,
     input  logic [31:0] sample_index,
     output logic        dec_valid,       // pulse
     output logic [23:0] dec_index,       // sample_index[26:3] of the last input
     output logic [15:0] dec_i, dec_q,
     output logic [3:0]  search_i, search_q
   );

The decimating filter is a 32-tap symmetric FIR at 15.36 Msps that keeps the
central six resource blocks (passband to 540 kHz, stopband from 1.38 MHz).
Its output is computed for every raw index ``8d + 7`` once the filter has held
32 samples since the last flush; earlier outputs are not produced. The
coefficients, rounding and the 4-bit scaling are given by the reference model
(``model/front_end.py``), which is bit-exact with the RTL. ``search_i`` is
``dec_i`` shifted right arithmetically by ``4 + search_shift`` with round to
nearest and saturation to -8..7, and likewise ``search_q``.

capture
-------

.. code-block:: systemverilog

   module capture (
     input  logic        clk, rst_n, region_en,
     input  logic        dec_valid,
     input  logic [23:0] dec_index,
     input  logic [15:0] dec_i, dec_q,
     input  logic        freeze_arm,      // level, from the sequencer
     input  logic [23:0] freeze_last,     // last index to store while armed
     input  logic        freeze_release,  // pulse: resume storing
     output logic        frozen,
     output logic        stored_valid,    // at least one sample stored since reset
     output logic [23:0] stored_index,    // index of the newest stored sample
     output logic [23:0] store_start,     // oldest index that the store holds
     output logic        store_restart,   // next stored sample starts a run
     input  logic        rd_req,
     input  logic [10:0] rd_addr,         // decimated index mod 2048
     output logic        rd_gnt,
     output logic        rd_valid,        // exactly 3 cycles after rd_gnt
     output logic [31:0] rd_data          // {I[15:0], Q[15:0]}
   );

A sample with decimated index ``d`` is stored at address ``d mod 2048`` (SRAM
``d[10:9]``, word ``d[8:0]``). While ``freeze_arm`` is high, the sample whose
index equals ``freeze_last`` is the last one stored; ``frozen`` then rises and
no sample is stored until ``freeze_release``. A run of consecutive samples
starts with the first sample stored after a reset, after a release, or after
a sample that was not stored (``dec_index`` not one more than
``stored_index``). The store holds every index of the current run from
``store_start`` to ``stored_index``. ``store_start`` is the run's first
index until the run has filled all 2,048 words. From then on each new sample
of the run overwrites the word of ``store_start``, and ``store_start`` moves
on by one, so ``stored_index`` - ``store_start`` never exceeds 2,047 and a
24-bit modular comparison with ``store_start`` holds however long the run
lasts. ``store_restart`` is high from a reset or a release until the next
sample is stored, when ``store_start`` moves to that sample. The sequencer
accepts a confirmation only with ``store_restart`` low and ``confirm_index``
not before ``store_start`` (24-bit modular comparison), so the demodulator
never reads the primary windows of an accepted confirmation as zeros. A write and a read
of the same SRAM in one cycle cannot both proceed: the write wins and
``rd_gnt`` stays low. ``rd_data`` comes from the read register at the SRAM
pins and a second register at the channel mouth, and a third stage north of
the keep-out.

search
------

.. code-block:: systemverilog

   module search #(parameter int BIN_LANES = 9) (
     input  logic        clk, rst_n,
     input  logic        flush,           // pulse: clear window and candidates
     input  logic [15:0] threshold,
     input  logic        dec_valid,
     input  logic [23:0] dec_index,
     input  logic [3:0]  search_i, search_q,
     output logic        confirm_valid,   // pulse
     output logic        confirm_root,    // 0: root 26, 1: root 37
     output logic [3:0]  confirm_lane,    // 0 .. BIN_LANES-1
     output logic [23:0] confirm_index,   // first sample of the peak window
     output logic [15:0] confirm_metric,
     output logic        candidate_valid, // pulse, for the status count
     output logic        overrun          // dec_valid while an evaluation runs
   );

The search evaluates the window of the 128 newest 4-bit samples once for each
decimated sample, within 60 cycles. Lane ``l`` tests the offset
``(l - (BIN_LANES-1)/2) x 7.5 kHz``. The exact arithmetic of the half-segment
sums, lane rotation, energy, normalized metric, candidate selection, repeat
check and confirmation hold is given in :doc:`units/search` and by
``model/search.py``. Aliases of the primary symbols under other lane
hypotheses also repeat one symbol later, so a confirmed candidate is held for
256 windows and the one with the largest score in that time is sent.
``confirm_index`` is the decimated index of the first sample of the window in
which the candidate peaked, which is the estimate of the start of PSSS symbol
1's useful part (``s + 147``). A sample that comes while the previous one is
still evaluated raises ``overrun``, which the sequencer takes as a stream
break, as :doc:`interface` (Search overrun) specifies.

demod
-----

.. code-block:: systemverilog

   module demod #(parameter int BIN_LANES = 9) (
     input  logic        clk, rst_n, region_en,
     input  logic        start,           // pulse, with the confirmation
     input  logic        start_root,
     input  logic [3:0]  start_lane,
     input  logic [23:0] start_index,
     input  logic        abort,           // pulse: drop the subframe, go idle
     input  logic        stored_valid,
     input  logic [23:0] stored_index,
     input  logic [23:0] store_start,
     output logic        rd_req,
     output logic [10:0] rd_addr,
     input  logic        rd_gnt,
     input  logic        rd_valid,
     input  logic [31:0] rd_data,
     output logic        timing_valid,    // pulse
     output logic [23:0] subframe_start,  // refined s
     output logic signed [15:0] fine_offset,
     output logic        id_valid,        // pulse
     output logic [8:0]  n_id,            // N_ID_SL, 0..335
     output logic        capture_done,    // pulse: last read of the store
     output logic        decoder_wake,    // level: LLR writes are wanted
     input  logic        decoder_ready,   // level: decoder region is open
     output logic        llr_clear,       // pulse: zero the LLR memory
     output logic        llr_valid,
     output logic [7:0]  llr_index,       // mother-code bit, 0..191
     output logic signed [5:0] llr_value,
     input  logic        llr_ready,
     output logic        llr_done,        // pulse: every LLR accumulated
     output logic        busy
   );

``demod`` reads a symbol only once ``stored_index`` has passed its last
sample. ``timing_valid`` comes within 2,000 cycles of ``start``.
``subframe_start`` is ``s``, the refined index of the first sample of the
subframe, and ``fine_offset`` is the total offset estimate in units of
1.92 MHz / 2^20 (1.831 Hz), positive when the received signal is above its
nominal frequency. A broadcast-channel symbol whose first sample lies before
``store_start`` is skipped and its LLRs are left at zero. ``llr_clear`` comes
before the first ``llr_valid`` of a subframe, and only while
``decoder_ready`` is high.

``abort`` is registered where it enters ``demod``, because it comes across
the die from the sequencer. With the pulse in cycle 0, ``rd_req`` is low from
cycle 1, and from cycle 2 ``busy``, ``decoder_wake`` and ``llr_valid`` are
low and reads in flight are dropped. A ``timing_valid``, ``id_valid``,
``capture_done``, ``llr_clear`` or ``llr_done`` can still appear in cycle 1,
and none later. A ``start`` in cycle 0 or 1 is lost, and one from cycle 2 on
is accepted.

decoder
-------

.. code-block:: systemverilog

   module decoder (
     input  logic        clk, rst_n, region_en,
     input  logic        abort,           // pulse: drop the subframe
     input  logic        llr_clear,
     input  logic        llr_valid,
     input  logic [7:0]  llr_index,
     input  logic signed [5:0] llr_value,
     output logic        llr_ready,
     input  logic        llr_done,        // start decoding
     output logic        result_valid,    // pulse
     output logic [47:0] payload,         // a0 at bit 47
     output logic [15:0] crc_received,    // p0 at bit 15
     output logic        crc_ok,
     output logic        busy
   );

The LLR memory holds three 10-bit soft values a word, one word a trellis
step, accumulated with saturation to -512..511. A positive LLR means bit 0.
The decoder runs the trellis three times around the 64 steps, keeps the
survivors of all 192 steps and traces back from the best state at the end of
the third pass. The bits of the middle pass are the decision.

The sequencer sends the same ``abort`` pulse to ``decoder`` and ``demod``,
and the decoder registers it on entry in the same way. With the pulse in
cycle 0, the decoder is idle from cycle 2 with ``busy`` and ``llr_ready``
low. A ``result_valid`` can still appear in cycle 1, and none later. An
abandoned subframe therefore never holds the decoder region open. The next
``llr_clear`` zeroes the LLR memory before it is used again.

sequencer, result_out, axi_slave and reg_file
----------------------------------------------

Their behaviour is specified at the ports and registers in
:doc:`interface`. The sequencer's region handshake is:

* A region's wake condition is registered in the sequencer in cycle 0
  (``wake_*``), the enable flop beside the gate loads it in cycle 1 and the
  first gated edge comes in cycle 2. ``region_open_*`` rises in cycle 3, and
  a unit that waits for its region (``decoder_ready``) uses it.
* A region closes only when every unit in it and every user of its memories
  is idle, with every SRAM it clocks deselected.

``reg_file`` forms ``ID`` from the all-layer revision, a constant, and the
four metal revision bits. Each bit comes from a ``metal_revision_bit``
wrapper around one kit tie cell (``sg13g2_tielo`` in release 1.3), which
synthesis keeps, so the bit reaches the read multiplexer as a net and is
not folded. The flattened cells are
``u_reg_file.g_metal_revision[0].u_bit.u_cell`` to ``[3]``, the names by
which the floorplan script finds them.

Cycle budgets
=============

Search schedule
---------------

A decimated sample arrives every 60 ``clk_core`` cycles on average (7.5 cycles
for each of 8 raw samples). The search must finish the evaluation of one
window within 45 cycles of ``dec_valid``, which leaves at least 15 cycles in
60 for the jitter of the raw stream. A sample that arrives while the previous
one is still evaluated is a search overrun and breaks the stream.
:doc:`units/search` gives the
cycle-by-cycle schedule. For the search, the testbench reads from two
counters the cycles with its region open and the samples it took, and prints
their ratio, which must not exceed 60. The bench's workload run
(``test=workload``) measures 59.984.

Result latency
--------------

The result must leave within 11,520 cycles (0.1 ms) of the arrival of the
subframe's last sample. Counted from that arrival, with negative figures
before it:

=====================================================  ==========  ==========
step                                                   cycles      ends at
=====================================================  ==========  ==========
symbol 12 stored (137 samples before the end)                      -8,220
transform of symbol 12                                 700         -7,520
secondary detection, 168 IDs x 124 terms at 8 a cycle  2,600       -4,920
DMRS estimates and equalizer weights                   1,000       -3,920
six PSBCH symbols, transform, equalizer, 72-point      6 x 2,100   +8,680
inverse DFT and demapping
Viterbi, three passes and traceback, CRC               600         +9,280
result assembly and first beat                         10          +9,290
=====================================================  ==========  ==========

This leaves 2,230 cycles (19%) of margin. The PSBCH symbols cannot be
transformed before the ID is known, because the FFT store has room for one
symbol and the DMRS memory holds the three DMRS symbols.

The cycles that each step takes are measured in the unit tests and given in
:doc:`units/demod`, :doc:`units/demod_psbch` and :doc:`units/decoder`. The
bench's workload run (``test=workload``) measures 6,273 cycles from the
arrival of the subframe's last raw sample at the pins to the header beat,
which is 5,247 cycles (46%) inside the limit.

Memories
========

Every SRAM is the kit's macro behind a wrapper that ties ``*_DLY`` to 1, the
BIST inputs to their inactive values and the bit masks to ones. Every read
port is registered in the first flip-flop it reaches. At the slow corner the
512x32 read takes 6.4 ns and the 256-word reads 5.1 to 5.3 ns, so no logic
may stand between a read port and its register. Each wrapper asserts that
the memory is never selected while its region's enable is low (review R6).

===================  ====================================  =====  ==============  =====================================
wrapper              kit macro                             count  region          use
===================  ====================================  =====  ==============  =====================================
``sram_sp_512x32``   ``RM_IHPSG13_1P_512x32_c2_bm_bist``   4      capture         2,048 samples, {I[15:0], Q[15:0]}
``sram_dp_256x32``   ``RM_IHPSG13_2P_256x32_c2_bm_bist``   1      demodulation    FFT and inverse DFT, two banks of 128
``sram_sp_256x32``   ``RM_IHPSG13_1P_256x32_c2_bm_bist``   1      demodulation    DMRS subcarriers, equalizer weights
``sram_sp_256x32``   ``RM_IHPSG13_1P_256x32_c2_bm_bist``   1      decoder         LLRs in mother-code order
``sram_sp_256x64``   ``RM_IHPSG13_1P_256x64_c2_bm_bist``   1      decoder         Viterbi survivors, 64 decisions a step
===================  ====================================  =====  ==============  =====================================

The eight macros take 607,300 um2. A region's gate stays open while any unit
uses one of its memories: the decoder gate from the demapper's first LLR
write until the decoder is done, and the capture gate from confirmation until
``demod``'s last read of the store.

Clocks and gating
=================

==============  ===========  ======================================================
clock           period       source
==============  ===========  ======================================================
``clk_core``    8.680 ns     chip PLL, port at the middle of the north edge
``clk_axi``     17.360 ns    ``clk_core`` divided by 2 at the top, edge-aligned
``clk_rx``      65.104 ns    transceiver front end, with the samples, asynchronous
``clk_scan``    40.000 ns    scan shift only
==============  ===========  ======================================================

Setup uncertainty is 3% of each period (0.261, 0.521, 1.954 and 1.200 ns)
and hold uncertainty 0.050 ns. A ``clock_mux`` at the root of each
functional clock selects ``clk_scan`` when ``test_mode`` is 1.

The ``clk_core`` trunk is placed by script. It runs from the north pin down a
spine on Metal4 and Metal5 with double width and spacing to a branch point at
the die centre, and from there on branches of equal length to five taps: the
four regional gates and the ungated branch. Each regional gate is a
``clock_gate`` (``sg13g2_slgcp_1``) placed at its region's clock centroid,
with ``GATE`` from an enable flop beside it on the ungated branch and ``SCE``
from ``scan_en``. The tree builder works only below the taps.

==================  ====================  =============================================
gate instance       region                sinks
==================  ====================  =============================================
``u_gate_search``   search                ``search``
``u_gate_capture``  capture               ``front_end``, ``capture`` and its SRAMs
``u_gate_demod``    demodulation          ``demod``, ``demod_psbch``, FFT and DMRS SRAMs
``u_gate_decoder``  decoder               ``decoder``, LLR and survivor SRAMs
(none)              ungated               ``sequencer``, ``rx_fifo`` read side, ``result_out``
==================  ====================  =============================================

A region's wake condition is registered in the sequencer in cycle 0, the
enable flop loads in cycle 1 and the first gated edge comes in cycle 2, within
the limit of 3 cycles. An assertion in the top checks it in every simulation.

The path from the sequencer to each enable flop crosses the die in one cycle.
The path from the enable flop to the gate is short, but the gate's clock
arrives one subtree depth (about 0.9 ns) earlier than the flop's, and that
depth is the budget of the gating check.

Clock budget at the slow corner, against the insertion limit of 2.7 ns:

==========================  ========
stage                       ns
==========================  ========
port driver and root mux    0.3
trunk                       0.9
regional gate               0.3
regional tree               0.9
sum                         2.4
with the 5% late derate     2.52
==========================  ========

The skew figure counts every flip-flop, latch and SRAM clock pin of
``clk_core``, gated or not (limit 0.6 ns), and the four gates' clock pins
must arrive within 150 ps of each other. ``clk_axi`` registers are balanced
to the mean latency of ``clk_core``, because paths between the two are timed.
``clk_rx`` skew is held to 0.5 ns, and its latency with driver and mux must
stay under 1.8 ns at the slow corner, where the ``rx_`` inputs' hold binds
(review R16), or the inputs get delay cells.

Events cross between ``clk_core`` and ``clk_axi`` as levels or toggles, never
as one-cycle pulses (review R11). Counters and sticky status bits live in
``clk_core`` and are read directly by the AXI side over timed paths. Commands
written over AXI toggle a bit that ``clk_core`` edge-detects.

Resets and modes
================

Each reset is asserted asynchronously and released through a ``reset_sync``
in its own domain. Another live domain learns of a reset only through a
synchronizer, so no register that a neighbouring domain reads changes
asynchronously under it, except the AXI-side settings, which an assertion of
``rst_axi_n`` can clear while the core loads its copies (review R8; see
:doc:`interface`, Resets). The effect of each reset alone at the
ports and registers is specified in :doc:`interface`.

The ``func`` mode holds ``test_mode`` and ``scan_en`` at 0 by case analysis.
The ``shift`` mode holds ``test_mode`` at 1 and the three resets inactive, and
leaves ``scan_en`` free, so every gate's test enable is a checked gating
endpoint in ``shift`` as its ``GATE`` pin is in ``func``. In ``shift`` every
register runs on ``clk_scan``, so the paths that ``func`` bounds as crossings
become single-clock paths with hold checks between trees. The crossing
exceptions are therefore written between clocks, and hold is repaired in
``shift`` too (review R15).

Scan
====

Scan flip-flops replace the plain ones before placement. Eight chains are
stitched after placement and ordered by location: six on ``clk_core``, one
on ``clk_axi`` and one on ``clk_rx``, so that no chain crosses between trees.
Synchronizer flip-flops are not scanned and no chain ends on a synchronizer's
first stage. The ports ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` and
``test_mode`` stand in the RTL, with ``scan_out`` tied low until stitching.

Floorplan and power grid
========================

The floorplan, pin sides, macro sites, channels, power grid and routing
layers are derived in :doc:`flow`. The die is a rectangle with width 1.3
times its height, sized for 52% starting utilization (synthesized cell area
plus SRAM area over the core area less the keep-out). The keep-out, a fifth of
the width by a quarter of the height, is centred on the south edge and holds
no cells and no Metal1 to Metal4. No pins are placed on the south edge.
Signals use Metal1 to Metal5. The grid uses Metal1 rails with Metal5,
TopMetal1 and TopMetal2 straps, and the TopMetal2 straps are the block's
supply pins.

Sizing
======

``BIN_LANES`` sets the size of the search and the offset range, which is
plus or minus ``(BIN_LANES - 1) / 2 x 7.5 kHz``. The planned value is 9
(plus or minus 30 kHz) and odd values from 5 to 13 are accepted. The value is
chosen at the first synthesis as the one whose placed cell count comes
nearest to 32,000.

The first synthesis of the whole block (Yosys with ``read_slang``, ``synth``,
``dfflibmap`` and ``abc`` on the slow library, flat, before scan and
buffering) gave these counts. They are recorded with the run in ``runs/``.

==============  ==========  ============  =============
``BIN_LANES``   cells       flip-flops    area (um2)
==============  ==========  ============  =============
5               68,544      10,970        1,154,100
9               71,656      11,390        1,201,600
13              74,219      11,786        1,246,600
==============  ==========  ============  =============

Each pair of lanes costs about 800 cells, so no value comes near the planned
32,000 cells. The block is about 2.2 times the planned size at every value.
These counts do not include the confirmation hold, which adds about 1,500
cells to the search at every value, or the half-segment rotation of the lane
pairs from 30 kHz (one pair at 9 lanes, three at 13), which adds about 1,500
cells to each. :doc:`units/search` (Size and timing) gives the unit's counts.
The largest units are the decoder's 64 add-compare-select units (about 17,600
cells), the search (17,400 cells at 5 lanes, half of it the window and
other flip-flops) and the demodulation region (about 25,000 cells with its
shared multipliers and eight detection lanes). ``BIN_LANES`` is set to 5, the
value nearest 32,000, which gives an offset range of plus or minus 15 kHz.
The placed count is in ``runs/`` and the README.

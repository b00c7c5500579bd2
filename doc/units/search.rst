======
Search
======

The search looks for the primary sidelink synchronization signal (PSSS) in
the 4-bit copy of the decimated stream. For every decimated sample it
correlates the window of the 128 newest samples against sign-quantized
replicas of both primary roots, under ``BIN_LANES`` frequency hypotheses
7.5 kHz apart, and normalizes the best correlation by the window energy. The
largest normalized value within 64 samples either side becomes a candidate,
and a candidate that is seen again one symbol later (137 samples, within one
sample and one lane) is confirmed. ``confirm_index`` then estimates the first
sample of the useful part of PSSS symbol 1 (``s + 147``).

The unit runs in the search region. It uses no SRAM. Its arithmetic is
defined below and by the bit-exact model ``model/search.py``, which the RTL
matches at every port event.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - search region clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low, with the same effect as ``flush``
   * - ``flush``
     - in
     - 1
     - pulse that empties the window and drops every candidate
   * - ``threshold``
     - in
     - 16
     - threshold on the metric M, taken with each sample
   * - ``dec_valid``
     - in
     - 1
     - pulse with each decimated sample, at least 56 cycles apart at the
       specified rate
   * - ``dec_index``
     - in
     - 24
     - decimated index of the sample
   * - ``search_i``, ``search_q``
     - in
     - 4 each
     - sample, two's complement, -8 to 7
   * - ``confirm_valid``
     - out
     - 1
     - pulse for a confirmed candidate
   * - ``confirm_root``
     - out
     - 1
     - 0 for root 26, 1 for root 37
   * - ``confirm_lane``
     - out
     - 4
     - lane of the candidate, 0 to ``BIN_LANES`` - 1
   * - ``confirm_index``
     - out
     - 24
     - index of the first sample of the candidate's window
   * - ``confirm_metric``
     - out
     - 16
     - M of the candidate
   * - ``candidate_valid``
     - out
     - 1
     - pulse for each candidate, for the status count
   * - ``overrun``
     - out
     - 1
     - ``dec_valid`` while an evaluation runs and ``flush`` is low

``BIN_LANES`` is odd, from 5 to 13, and the block is built with 5 (plus or
minus 15 kHz). Lane ``l`` tests the offset ``h`` x 7.5 kHz with
``h = l - (BIN_LANES - 1) / 2``. The confirm outputs other than
``confirm_valid`` hold their value until the next confirmation and are 0
after reset.

Search arithmetic
=================

Every quantity below is an integer. A right shift is arithmetic and rounds
towards minus infinity.

Window and energy
-----------------

The window holds the 128 most recent samples taken since the last flush,
``x[0]`` the oldest and ``x[127]`` the sample just taken, with
``x[n] = a[n] + j b[n]``. A window is evaluated for every sample from the
128th after a flush onwards. Its start index is ``dec_index - 127`` modulo
2^24, taken from the newest sample. The energy is

  E = sum over n of (a[n]^2 + b[n]^2),  0 to 16,384.

The RTL keeps E as a running sum, subtracting the sample that leaves the
window only once 128 samples have been taken, so samples from before a flush
never count.

Reference taps
--------------

For each root ``u`` (26 and 37) the reference is the useful part of the PSSS
symbol at 1.92 Msps with the half-subcarrier shift of the sidelink
(3GPP TS 36.211, clauses 9.7.1.1 and 9.9):

  r_u[n] = sum over m = 0..61 of d_u(m) exp(j 2 pi (m + 5 - 36 + 1/2) n / 128),
  n = 0..127,

where ``d_u`` is the Zadoff-Chu sequence of length 63 with its middle element
removed. The tap is ``t_u[n] = sgn(Re r_u[n]) + j sgn(Im r_u[n])`` with
sgn(0) = +1. Sample 64 is exactly zero for both roots, so its tap is 1 + j.
``model/gen_search_taps.py`` writes the signs into ``rtl/search_taps.sv``.

Segment sums
------------

For segment ``m`` = 0..7 of 16 samples,

  S_u[m] = sum over i = 0..15 of x[16 m + i] conj(t_u[16 m + i]).

Each component lies in -256..256 (10 bits). With taps of plus or minus one
this needs only additions. The RTL inverts a sample where the tap is
negative and adds the count of negative taps of the segment, which is stored
with the signs.

Bin lanes
---------

Lane ``l`` rotates segment ``m`` by ``exp(-j 2 pi h m / 16)``, which removes
the phase that an offset of ``h`` x 7.5 kHz adds from one segment to the
next. With ``k = (h m) mod 16`` and the tables

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 8 8 8 8 8 8 8 8 8 8 8 8 8 8

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - COS[k]
     - 127
     - 117
     - 90
     - 49
     - 0
     - -49
     - -90
     - -117
     - -127
     - -117
     - -90
     - -49
     - 0
     - 49
     - 90
     - 117
   * - SIN[k]
     - 0
     - 49
     - 90
     - 117
     - 127
     - 117
     - 90
     - 49
     - 0
     - -49
     - -90
     - -117
     - -127
     - -117
     - -90
     - -49

(127 cos and 127 sin of ``2 pi k / 16``, rounded to nearest) the lane sum is

  C_re = sum over m of (S_re[m] COS[k] + S_im[m] SIN[k]),
  C_im = sum over m of (S_im[m] COS[k] - S_re[m] SIN[k]),

formed exactly for both roots. Each term is at most 256 x (117 + 49) or
256 x (90 + 90) = 46,080 in magnitude, so C fits 20 bits (368,640 at most).

Power and metric
----------------

The power of a lane is

  P = (C_re >> 8)^2 + (C_im >> 8)^2,

where each shifted component lies in -1,440..1,440 and P in 0..4,147,200
(22 bits). The best lane of a window is the largest P over both roots and
every lane, a tie going to root 26 and then to the lower lane. Its metric is

  M = min(65,535, floor(P x 2^10 / E)), and M = 0 when E = 0.

A window that equals its taps times a constant has M = 127^2 x 256 / 64 =
64,516, so M is about 65,536 times the correlation coefficient. Only a
window that matches its taps almost exactly and has little energy can reach
the saturation.

The metric of any one lane, needed by the repeat check, is formed in the
same way from that lane's P. ``M >= threshold`` is evaluated as
``P x 2^10 >= threshold x E``, which is the same test for E > 0. For E = 0
it holds only when the threshold is 0.

Candidate selection
-------------------

Evaluated windows are numbered from 0 after each flush. A window ``n``
becomes a candidate when its best metric ``M_n`` is at least the threshold,
is larger than the best metric of each of the 64 windows before it, and is at
least the best metric of each of the 64 windows after it. Of equal values the
earliest wins. Before the first window after a flush there are no windows,
so the backward test is met by default, and a window is decided only when
its 64 followers have been evaluated. ``candidate_valid`` therefore pulses
with the evaluation of window ``n + 64``, and a flush before that drops the
candidate.

The RTL decides this in one pass with two structures, and the model has the
same two.

* The tentative candidate is the last window that met the threshold and
  exceeded every blocker. A later window that does the same replaces it.
  When window ``n + 64`` has been evaluated without a replacement, ``n`` is
  the candidate. Window ``n + 64`` itself may still replace it.
* The blocker list holds, with their window numbers, those of the last 64
  windows at or above the threshold whose metric is larger than that of
  every later one of them. It is strictly decreasing, and its first
  entry is the largest metric of the last 64 windows. An entry leaves when
  it is 65 windows old. A new window at or above the threshold removes the
  entries that are not larger than its metric and is appended. The list
  holds eight entries. When it is full and a ninth would be appended, the
  last entry keeps its metric and takes the new window number instead.

The full-list rule can only suppress a candidate, never make one. With
thresholds close to the noise it applies a few times in 10,000 windows, and
in the signal and noise streams of the unit test it changes no candidate
compared with an unbounded list.

Repeat check
------------

Each candidate waits for its repeat check in a queue of two entries, since
candidates are always more than 64 windows apart and a check ends 138
windows after its candidate. The oldest entry, from window ``n`` with root
``r`` and lane ``l``, is checked at windows ``n + 136``, ``n + 137`` and
``n + 138``. It is confirmed at the first of them in which one of the lanes
``l - 1``, ``l`` and ``l + 1`` (those that exist) of root ``r`` has a metric
at or above that window's threshold. ``confirm_valid`` then pulses with the
candidate's root, lane, start index and metric, and the entry leaves. An
entry that is not confirmed by window ``n + 138`` is dropped. Candidates that
arrive while a check is waiting are queued, so every candidate gets its
check. Within one window the repeat check comes before candidate selection,
so both pulses can come together. The search confirms regardless of the
state of the block. The sequencer drops a confirmation that arrives while a
subframe is being processed.

Window numbers count samples, so these offsets equal index differences as
long as ``dec_index`` advances by one with every sample, which holds between
flushes.

Flush and reset
---------------

``flush`` and ``rst_n`` empty the window, clear E, the tentative candidate,
the blocker list and the queue, and abandon a window being evaluated, whose
pulses then never appear. A sample in the cycle of a flush is not taken. The
next candidate needs 128 new samples for the first window and 64 more to be
decided. The search assumes that it sees every sample between flushes, so it
must be flushed whenever its region has been closed while samples arrived.

Timing
======

An evaluation starts with the ``dec_valid`` that completes a window (cycle
0) and ends with the pulses in cycle ``36 + (BIN_LANES + 1) / 2``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - cycles
     - work
   * - 0
     - sample shifted in, energy, start index and threshold registered
   * - 1 to 16
     - one segment a cycle into the segment register, root 26 then root 37,
       with its tap signs
   * - 2 to 9
     - threshold x E, two bits a cycle
   * - 2 to 21
     - half-segment sums, segment sums, multiples, lane terms and
       accumulation, one stage each
   * - 14 and 22
     - ``C >> 8`` of each lane held for root 26, then for root 37
   * - 15 to 24 + A
     - lanes streamed into two power units, A lanes each (A =
       (``BIN_LANES`` + 1) / 2): magnitude, square, running maximum and
       repeat test
   * - 25 + A
     - best of the two units
   * - 26 + A to 35 + A
     - metric by radix-4 division, then selection and the queue
   * - 36 + A
     - ``candidate_valid``, ``confirm_valid``

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``BIN_LANES``
     - 5
     - 9
     - 13
   * - pulse cycle after ``dec_valid``
     - 39
     - 41
     - 43
   * - spare cycles at a 60-cycle period
     - 21
     - 19
     - 17

A sample that comes while an evaluation runs (``busy``, set by ``evaluate``
and cleared by ``decide`` or ``flush``) is an overrun. The search raises
``overrun`` in that cycle, and the sequencer breaks the stream on it, so
the flush that follows clears ``busy`` and the window. ``busy`` is high from
the cycle after ``dec_valid`` to the cycle of ``decide``, so the smallest
spacing that the search takes is 36 + (``BIN_LANES`` + 1) / 2 cycles (39 at
5 lanes). ``busy`` is an ordinary flip-flop with the unit's reset and flush,
and it is scanned like the others. In releases 1.0 and 1.1 ``busy`` fed only
an assertion and synthesis removed it, so such a sample went unreported.

Implementation
==============

The window is a shift register of 128 x 8 bits. The segment register loads
one 16-sample segment through an 8-to-1 multiplexer whose select is a
counter register. Its outputs and the tap signs, looked up in the same
cycle, feed one correlator, which works on root 26 in the first eight cycles
and root 37 in the next eight. The correlator forms four 16-term sums of
inverted or plain samples (i by Re t, q by Im t, q by Re t, i by Im t), as
two 8-term halves in one stage and the combination in the next.

Only five rotation magnitudes occur (0, 49, 90, 117, 127), so the products
of S by 49, 90, 117 and 127 are formed once by shifts and adds and shared by
every lane. Lanes +h and -h use the same magnitudes of COS and SIN, because
COS is even and SIN odd. Each ``search_lane_pair`` therefore selects S x COS
and S x SIN of the segment from the shared products and registers them
itself, with a negative factor stored inverted and its carry kept beside it.
The selection is a constant of the pair and the segment number, so no shared
code register drives the selects of several pairs. The lane terms add the
stored values with their carries, and a subtracted term uses the complement
of the stored value and of its carry. Each lane then has a 20-bit
accumulator per component, and holds ``C >> 8`` for the power units while
the next root accumulates.

The two power units square with folded partial products, so the largest
multiplier is 11 x 11 bits in one stage. The running maximum compares
``P - best - 1`` formed in one sum, so no second carry chain follows the
squares. The divider forms two quotient bits a cycle by comparing against
one, two and three times E side by side, and applies the limits with the last
digit so that M leaves from flip-flops. The threshold product is formed two
bits a cycle during the correlation. The repeat-check queue takes each
decision of the selection one cycle later, which is safe because decisions
are as far apart as the samples that start them, which is at least the
smallest spacing above unless the search is overrun, and an emitted candidate stays in the tentative registers until
the queue has taken it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - module
     - content
   * - ``search``
     - control, lane stream, best of the two power units
   * - ``search_window``
     - window, fill count, energy, segment register
   * - ``search_taps``
     - tap signs and counts, written by ``model/gen_search_taps.py``
   * - ``search_correlator``
     - segment sums
   * - ``search_multiples``
     - S x 49, 90, 117, 127
   * - ``search_lane_pair``
     - lanes +h and -h (h = 0 is the single middle lane)
   * - ``search_power``
     - P, running maximum, repeat test
   * - ``search_level``
     - threshold x E
   * - ``search_divider``
     - M
   * - ``search_select``
     - tentative candidate, blocker list, queue, outputs

Size and timing
---------------

Synthesis of the unit alone (Yosys 0.69 with ``read_slang``,
``synth -top search``, ``dfflibmap`` and ``abc -D 8680`` on the slow 1.08 V,
125 C library, no scan) gives these counts before placement.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``BIN_LANES``
     - 5
     - 9
     - 13
   * - cells
     - 15,894
     - 18,994
     - 22,120
   * - of which flip-flops
     - 2,837
     - 3,385
     - 3,916
   * - cell area (um2)
     - 279,290
     - 332,432
     - 384,507

A lane pair adds about 1,550 cells and 26,600 um2. The window and segment
register alone are about 2,500 cells, and flip-flops are about half of the
area.

An earlier estimate of timing, with placement, ``repair_design`` and
``repair_timing`` in OpenROAD and an ideal clock at 8.68 ns with 0.261 ns
uncertainty, met setup at ``BIN_LANES`` 9 and 13 before each pair registered
its own products. Before ``repair_timing`` its worst paths (-0.1 ns at 9,
-2.2 ns at 13) were in the lane term stage, because synthesis merged the
equal factor-code registers of different lane pairs and the merged register
drove the multiplexers of several pairs. The per-pair product registers
remove that structure. The estimate has no clock tree, routing or scan, and
it has not been repeated.

Verification
============

``make -C tests/unit/search`` runs the unit testbench at ``BIN_LANES`` 5, 9
and 13. ``search_check.py`` writes a 4-bit stream and the events that the
model expects, the testbench drives the RTL with it and logs every pulse at
the ports, and the script compares the two lists event by event, together
with the pulse cycle of the table above. The testbench also logs each
``overrun`` pulse with its sample and each flush and reset. The pulses from
an overrun to the next flush are not defined, so the script leaves them out
and reports how many there were. The stream holds, in order:

* a sync subframe at the upper edge of the offset range, root 37, 8 dB SNR,
  through the wrap of ``dec_index``,
* a subframe at the lower edge, root 26, 2 dB SNR, samples 56 to 64 cycles
  apart,
* a subframe at the lower edge at 25 dB, where neighbouring lanes peak early,
* noise with a threshold close to the noise, so the blocker list fills,
* noise with a threshold of 0xFFFF except at nine windows of falling metric,
  which overflow the blocker list, and at one later window that only the
  merged last entry blocks,
* empty windows and noise with a zero threshold,
* a flush between a candidate and its repeat check, a flush and a reset
  inside evaluations and a flush with a sample, followed by a subframe,
* a subframe with every sample at the smallest spacing that the search
  takes, which must give no overrun,
* a sample one cycle earlier than that inside a subframe, then a flush two
  cycles later, as the sequencer issues it, and a subframe after it,
* an early 128th sample after a flush, which overruns nothing, and an early
  129th sample, which overruns and is followed by a reset,
* a sample one cycle early right after a sample whose evaluation gives a
  candidate, whose pulse is then not defined, followed by a flush and noise.

For the subframes the script also checks that the model confirms the true
root, lane and start of PSSS symbol 1.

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
sample and one lane) is confirmed. Confirmed candidates are held for 256
windows, and the one with the largest score leaves as the confirmation.
``confirm_index`` then estimates the first sample of the useful part of PSSS
symbol 1 (``s + 147``).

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
     - pulse for the confirmed candidate of largest score in a hold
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

Half-segment sums
-----------------

For half segment ``j`` = 0..15 of 8 samples,

  H_u[j] = sum over i = 0..7 of x[8 j + i] conj(t_u[8 j + i]).

Each component lies in -128..128 (9 bits). With taps of plus or minus one
this needs only additions. The RTL inverts a sample where the tap is
negative and adds the count of negative taps of the half segment, which is
stored with the signs.

Bin lanes
---------

Lane ``l`` rotates half segment ``j`` by ``exp(-j 2 pi h j' / 32)``, which
removes the phase that an offset of ``h`` x 7.5 kHz adds from one half
segment to the next. In the outer lanes (``|h|`` at least 4, which is 30 kHz
and beyond) ``j' = j``, so each half turns on its own. In the others
``j' = j - (j mod 2)``, so both halves of a segment take the rotation of its
first sample. With ``k = (h j') mod 32``, the tables

  COS[k] = round(127 cos(2 pi k / 32)),  SIN[k] = COS[(k - 8) mod 32],

.. list-table::
   :header-rows: 1
   :widths: 19 9 9 9 9 9 9 9 9 9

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
   * - COS[k]
     - 127
     - 125
     - 117
     - 106
     - 90
     - 71
     - 49
     - 25
     - 0

with COS[16 - k] = -COS[k] and COS[32 - k] = COS[k], give the lane sum

  C_re = sum over j of (H_re[j] COS[k] + H_im[j] SIN[k]),
  C_im = sum over j of (H_im[j] COS[k] - H_re[j] SIN[k]),

formed exactly for both roots. Each term is at most 128 x (90 + 90) = 23,040
in magnitude, so C fits 20 bits (368,640 at most).

The phase still turns inside each rotated piece. In the lane of 45 kHz it
turns by 135 degrees over a segment, which costs 2.1 dB of correlation when
the whole segment takes one rotation and 0.5 dB when each half takes its own
(0.9 and 0.2 dB in the lane of 30 kHz). With whole segments, an alias of the
primary symbol in a lane nearer 0 Hz (Confirmation hold) can outgrow the true
peak near the edges of a range of 13 lanes. Up to 22.5 kHz (``|h|`` = 3) a
whole segment loses at most 0.5 dB, so those lanes keep it.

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
``n + 138``. Its repeat metric R in such a window is the largest metric of
the lanes ``l - 1``, ``l`` and ``l + 1`` (those that exist) of root ``r``.
The candidate is confirmed at the first of these windows in which R is at or
above that window's threshold, with the score M + R (17 bits), and the entry
leaves. An entry that is not confirmed by window ``n + 138`` is dropped.
Candidates that arrive while a check is waiting are queued, so every
candidate gets its check. Within one window the repeat check and the hold
come before candidate selection, so both pulses can come together.

Confirmation hold
-----------------

A confirmed candidate is held before it is sent. The first one after a flush
or after the last ``confirm_valid`` starts the hold, in window ``p``. A later
confirmed candidate replaces the held one when its score is larger, and is
dropped otherwise, so a tie keeps the held one. With the evaluation of window
``p + 256``, after that window's own repeat check, ``confirm_valid`` pulses
with the root, lane, start index and M of the held candidate, and the hold
is empty again.

The hold is needed because the primary symbols have aliases that pass the
repeat check. Under a lane hypothesis ``q`` subcarriers (``2 q`` lanes) away
from the true offset, a Zadoff-Chu symbol of root ``u`` correlates with
itself cyclically shifted by about ``q u 128 / 63`` samples (modulo 128, in
either direction), and that alias repeats 137 samples later exactly as the
true peak does. At root 37 and one subcarrier the alias comes 74 windows
before the true peak, outside its 64-window span, so both become candidates.
A broadcast-channel symbol before the primary symbols can also reach the
threshold while its repeat window falls on primary symbol 1, up to about 230
windows before the true peak. The confirmation of the true peak falls within
the hold of such a candidate, and it wins by its score, since its repeat lies
wholly on primary symbol 2.

The search confirms regardless of the state of the block. The sequencer
drops a confirmation that arrives while a subframe is being processed.
``confirm_valid`` comes at most 256 + 138 windows after the window of the
candidate it carries, with the sample ``confirm_index`` + 521 at the latest,
well before the last stored sample ``confirm_index`` + 1,772.

Window numbers count samples, so these offsets equal index differences as
long as ``dec_index`` advances by one with every sample, which holds between
flushes.

Flush and reset
---------------

``flush`` and ``rst_n`` empty the window, clear E, the tentative candidate,
the blocker list, the queue and the hold, and abandon a window being evaluated, whose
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
     - eight-sample sums, segment and half-segment sums, multiples, lane
       terms and accumulation, one stage each
   * - 14 and 22
     - ``C >> 8`` of each lane held for root 26, then for root 37
   * - 15 to 24 + A
     - lanes streamed into two power units, A lanes each (A =
       (``BIN_LANES`` + 1) / 2): magnitude, square, running maxima of all
       lanes and of the repeat lanes, and repeat test
   * - 25 + A
     - best of the two units
   * - 26 + A to 35 + A
     - M and R by two radix-4 dividers side by side, then selection, the
       queue and the hold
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
inverted or plain samples (i by Re t, q by Im t, q by Re t, i by Im t) as
8-term sums of each half in one stage, and in the next the half sums H[2 m]
(low) and H[2 m + 1] (high) and their total, the segment sum S.

The inner lanes rotate S, and the outer lanes rotate both halves. The inner
lanes and the low halves meet only the even angles ``k = 2 h m``, whose
magnitudes are 0, 49, 90, 117 and 127. The products of S and of the low half
by 49, 90, 117 and 127, and of the high half by 25, 49, 71, 90, 106, 117, 125
and 127, are formed once by shifts and adds and shared by every lane. Lanes
+h and -h use the same magnitudes of COS and SIN, because COS is even and SIN
odd. Each ``search_lane_pair`` therefore selects S x COS and S x SIN of the
segment, and each ``search_lane_pair_split`` H x COS and H x SIN of both
halves, from the shared products and registers them itself, with a negative
factor stored inverted and its carry kept beside it. The selection is a
constant of the pair and the segment number, so no shared code register
drives the selects of several pairs. A lane term adds the stored values of
its component (two in an inner lane, four in an outer one) with their
carries, and a subtracted term uses the complement of the stored value and
of its carry. Each lane then has a 20-bit accumulator per component, and
holds ``C >> 8`` for the power units while the next root accumulates. With 5
lanes no pair is split, and synthesis removes the half sums and their
products.

The two power units square with folded partial products, so the largest
multiplier is 11 x 11 bits in one stage. The running maximum compares
``P - best - 1`` formed in one sum, so no second carry chain follows the
squares. A second running maximum of the same form keeps the largest P of
the lanes that the repeat check reads. Two dividers, one for the best P and
one for that repeat P, form two quotient bits a cycle by comparing against
one, two and three times E side by side, and apply the limits with the last
digit so that M and R leave from flip-flops. The threshold product is formed two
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
     - segment and half-segment sums
   * - ``search_multiples``
     - S and low half x 49, 90, 117, 127, high half x 25, 49, 71, 90, 106,
       117, 125, 127
   * - ``search_lane_pair``
     - lanes +h and -h for h up to 3, whole segments (h = 0 is the single
       middle lane)
   * - ``search_lane_pair_split``
     - lanes +h and -h for h from 4, half segments
   * - ``search_power``
     - P, running maxima, repeat test
   * - ``search_level``
     - threshold x E
   * - ``search_divider``
     - M, and R in a second instance
   * - ``search_select``
     - tentative candidate, blocker list, queue, hold, outputs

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
     - 17,392
     - 21,592
     - 27,767
   * - of which flip-flops
     - 3,043
     - 3,690
     - 4,361
   * - cell area (um2)
     - 300,053
     - 372,441
     - 462,845

A lane pair of whole segments adds about 1,600 cells and 27,000 um2, and a
split pair about 3,100 cells and 45,000 um2. The hold, the repeat maxima and
the second divider take about 1,500 cells at every value. The window and
segment register alone are about 2,500 cells, and flip-flops are about half
of the area.

Each pair registers its own products, because synthesis otherwise merges the
equal factor-code registers of different pairs, and the merged register then
drives the multiplexers of several pairs in the lane term stage. An estimate
of timing at 13 lanes, with global placement, ``repair_design`` and
``repair_timing`` in OpenROAD, an ideal clock at 8.68 ns with 0.261 ns
uncertainty and 0.5 ns of delay at every port, meets setup after
``repair_timing``. Before it the worst slack is -2.8 ns, on the paths into
the start index and the repeat check's state. The estimate has no clock
tree, routing or scan.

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
  candidate, whose pulse is then not defined, followed by a flush and noise,
* subframes through the model's transmitter and front end (``SEARCH_SHIFT``
  6, 300 LSB RMS against 10 LSB RMS of noise per raw sample) in which a
  candidate before the true peak also passes its repeat check: an alias 74
  windows early at +6,543 Hz (5 lanes), a broadcast-channel symbol at
  -15 kHz (9 lanes), an alias 23 windows early at +42,394.5 Hz and a
  broadcast-channel symbol 169 windows early at -7,015 Hz (13 lanes).

For the subframes the script also checks that the model confirms the true
root, lane and start of PSSS symbol 1, and for the last group that no other
confirmation comes first.

=====
demod
=====

``demod`` is the demodulation region. From the confirmation of a sync
subframe it refines the timing and the frequency offset on the two primary
symbols, transforms the DMRS symbols and hands them to ``demod_psbch``,
detects the secondary identity on the two secondary symbols, and then
transforms the six broadcast-channel symbols one at a time for
``demod_psbch``, which writes the soft bits into the decoder's LLR memory.
Its ports are those of the ``demod`` interface in :doc:`../plan`. This page
specifies the synchronization half and the control. ``demod_psbch`` (channel
estimates, equalizer, inverse DFT and demapper) has its own page,
:doc:`demod_psbch`.

The bit-exact reference is ``model/demod_sync.py``. Its function
``demodulate`` returns every value that ``demod`` produces or hands on:
``subframe_start``, ``fine_offset``, ``n_id``, the 3 x 72 DMRS words and
bank 0 of the FFT store at each ``symbol_start``.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - module
     - function
   * - ``demod``
     - job sequencing, store windows, FFT store ownership, DMRS hand-over,
       decoder hand-shake; contains the FFT store (``sram_dp_256x32``)
   * - ``fft128``
     - capture reads, rotator, shared complex multiplier, in-place 128-point
       FFT in bank 0
   * - ``rotator``
     - phase of every sample read for a transform
   * - ``demod_complex_multiplier``
     - x exp(-j 2 pi p / 512) for a 9-bit table index p, seven cycles, one
       product a cycle; three ``demod_multiplier`` instances (radix-4 Booth,
       17 x 12 bits, two cycles)
   * - ``demod_coefficient``, ``demod_sine_octant``
     - cos and sin of the index from a 65-entry octant table
   * - ``fft128_butterfly``
     - radix-4 and radix-2 butterflies with scaling, rounding and saturation
   * - ``sss_detect``, ``sss_detect_lane``
     - eight correlation lanes, used for the primary correlations and for
       the secondary search; scoring with ``demod_magnitude``
   * - ``demod_timing``, ``cordic``
     - angles of the chosen primary correlations, residual offset,
       ``subframe_start`` and ``fine_offset``
   * - ``demod_psbch``
     - see :doc:`demod_psbch`

Symbol windows
==============

Every transform reads the 128 samples of a symbol's useful part, starting
at its first sample. The subframe has two slots of seven symbols, and the
first symbol of each slot has a 10-sample cyclic prefix (3GPP TS 36.211,
clause 9.9 and Table 5.6-1), so symbol 7 and every later symbol start one
sample later than 137 l + 1. Positions are decimated indices from the
subframe start ``s``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 18 28

   * - symbol
     - content
     - first sample
     - useful part
     - transform
   * - 0
     - PSBCH, column 0
     - 0
     - 10
     - after the ID
   * - 1, 2
     - PSSS
     - 138, 275
     - 147, 284
     - timing, at n and n + 137
   * - 3
     - PSBCH, column 1
     - 412
     - 421
     - after the ID
   * - 4
     - DMRS 0
     - 549
     - 558
     - when stored
   * - 5
     - PSBCH, column 2
     - 686
     - 695
     - after the ID
   * - 6
     - DMRS 1
     - 823
     - 832
     - when stored
   * - 7, 8
     - PSBCH, columns 3, 4
     - 960, 1098
     - 970, 1107
     - after the ID
   * - 9
     - DMRS 2
     - 1235
     - 1244
     - when stored
   * - 10
     - PSBCH, column 5
     - 1372
     - 1381
     - after the ID
   * - 11, 12
     - SSSS
     - 1509, 1646
     - 1518, 1655
     - as a pair, when 12 is stored
   * - 13
     - PSBCH, punctured
     - 1783
     - 1792
     - never

A transform starts only once ``stored_index`` has reached the last sample of
its window (s + 1782 for the secondary pair). A sample whose index lies before
``store_start``, the oldest index that the store holds (24-bit modular
comparison), is not read and enters the rotator as zero. The primary windows always lie in the store, because the sequencer
accepts a confirmation only when ``confirm_index`` is not before
``store_start``. The zeros fall only on the secondary and broadcast-channel
windows of a subframe that the store resumed part way into. A broadcast-
channel symbol whose first sample lies before ``store_start`` is not
transformed at all: its ``symbol_start`` carries ``symbol_skip`` = 1.

Operation
=========

A ``start`` pulse latches ``start_root``, ``start_lane`` and ``start_index``
(n). ``demod`` then runs these jobs in order, each waiting for its window:

#. Fine timing: the primary symbols at n and n + 137 are each transformed and
   correlated, then the angles are measured. ``timing_valid`` follows.
#. DMRS 0, 1 and 2: each is transformed when stored, and its 72 subcarriers
   are handed over on ``dmrs_valid``.
#. Secondary pair: symbols 11 and 12 are rotated, averaged and transformed
   once, then the 168 hypotheses of N_ID(1) are searched. ``id_valid`` and
   ``estimate_start`` follow, and ``decoder_wake`` rises.
#. Columns 0 to 5: the symbol is transformed into bank 0 (column 0 while
   ``demod_psbch`` forms its estimates), and ``symbol_start`` hands the store
   over until ``symbol_done``. The first ``symbol_start`` waits for
   ``estimate_done`` and for the LLR memory to be cleared.
#. ``llr_done`` is pulsed one cycle after the ``symbol_done`` of column 5.

``busy`` is high from the cycle after ``start`` to the cycle of ``llr_done``.
A ``start`` while ``busy`` is ignored.

``abort`` passes one register at the input, and only the registered copy
reaches the control and the units inside, ``demod_psbch`` included. On the
next edge it returns each of them to idle, drops reads in flight and lowers
``decoder_wake``. Only the state registers are cleared, because the next
``start`` loads the rest. The resulting timing at the ports is given with
the ``demod`` interface in :doc:`../plan`.

Fine timing and offset
======================

The lane gives the hypothesis h = ``start_lane`` - (``BIN_LANES`` - 1) / 2
and the lane step f_h = 4096 h in units of 1.92 MHz / 2^20 (7.5 kHz). Window
w (0 or 1) starts at n + 137 w. Its samples are rotated with the phase
f_h (137 w + m) + 4096 m for m = 0..127 (the lane's offset, continuous across
the two windows, and the half-subcarrier shift) and transformed. On the 62
primary subcarriers k = 5..66 (j = k - 5) the unit forms, for the shifts
t = 0, -1 and +1, ::

  C_w(t) = sum_j rotate(Y_w[(k - 36) mod 128], -z(j) - 4 t (k - 36))

where rotate is the shared multiplier and z(j) = (520 q + 32) >> 6 is the
table index of d_u(j) = exp(-j 2 pi q / 63), q = u T(j) mod 63, T(j) =
j (j + 1) / 2 for j <= 30 and (j + 1)(j + 2) / 2 above (3GPP TS 36.211,
clause 9.7.1.1, u = 26 or 37). The table index of z is within 0.3 steps of
512 q / 63. A shift t multiplies by exp(j 2 pi (k - 36) t / 128), which
aligns a symbol whose useful part starts at n + t. The sums are exact
(22 bits).

The metric of a shift is ``|C_0(t)| + |C_1(t)|`` with the magnitude
``max(|a|, |b|) + (3 min(|a|, |b|) >> 3)`` of a complex value a + jb. The shifts are compared in the order
0, -1, +1 and a later one wins only when strictly greater. With the chosen
shift t, ``subframe_start`` = n + t - 147 (modulo 2^24).

The angles a_0 and a_1 of C_0(t) and C_1(t) come from a vectoring CORDIC of
14 iterations in units of 2 pi / 65536 (pre-rotation by pi for a negative
real part, iteration i adds or subtracts round(atan(2^-i) 65536 / (2 pi)),
arithmetic shifts). With d = a_1 - a_0 as a signed 16-bit value, ::

  residual = (3827 d + 2^14) >> 15,   fine_offset = f_h + residual

which is 16 d / 137 within 2 x 10^-5. The residual covers plus and minus
7.0 kHz (3,827 units), so a lane error of one still gives the right offset.
``fine_offset`` is positive when the signal lies above its nominal
frequency.

``timing_valid`` comes 1,680 cycles after ``start`` when both windows are
already stored, as they are at a confirmation, which is 320 cycles inside
the limit given with the ``demod`` interface in :doc:`../plan`.

Rotator
=======

Every transform rotates sample m of the window that starts at decimated
index s + P with the 20-bit phase ::

  phase(m) = (F P + (F + 4096) m) mod 2^20

and the multiplier turns it by exp(-j 2 pi phase / 2^20). F is
``fine_offset`` (``f_h`` for the primary windows), so DMRS, data and
secondary symbols see one phase that advances with the decimated index from
s, and 4096 m is the half-subcarrier shift exp(-j pi m / 128) of 3GPP TS
36.211, clause 9.9, restarted with every useful part. F P is formed by an
11-cycle shift-and-add. The phase is rounded half up to a 9-bit table index
(phase + 1024) >> 11.

The table holds cos and sin of 2 pi i / 512 for i = 0..64, scaled by 512 and
rounded half up (10 and 9 bits). ``rtl/demod_sine_octant.sv`` is written from
the model by ``python3 -m model.demod_sync tables rtl``. Indices past 45 degrees read it backwards
with cos and sin exchanged, and the quadrant is applied by exchanging and
negating. The product of x = a + j b with (c, s) is ::

  real = (a c + b s + 256) >> 9,   imag = (b c - a s + 256) >> 9

each saturated to -32768..32767. It is formed as c (a + b) - b (c - s) and
c (a + b) + a (-s - c), which gives the same integers.

Transform
=========

The transform is a 128-point mixed-radix FFT (4 x 4 x 4 x 2, decimation in
time), computed in place in bank 0 (addresses 0..127) with one read on port A
and one write on port B a cycle. Bank 1 is not used.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - stage
     - reads
     - writes and operation
   * - 1
     - capture store, x[o + 32 m] for o = 0..31, m = 0..3, rotated
     - radix-4 butterfly of each o to addresses 64 p + 16 q + 4 v + j, where
       o = 8 v + 2 q + p
   * - 2
     - 64 p + 16 q + 4 v + kappa, twiddle W^(8 v kappa)
     - radix-4 over v to 64 p + 16 q + kappa + 4 j
   * - 3
     - 64 p + 16 q + kappa, twiddle W^(2 q kappa)
     - radix-4 over q to 64 p + kappa + 16 j
   * - 4
     - kappa and 64 + kappa, twiddle W^kappa on the second
     - radix-2 to kappa and 64 + kappa

W = exp(-j 2 pi / 128) is table index 4, and the twiddles go through the same
multiplier, so W^0 is exact. Output j of a radix-4 butterfly is a0 + (-j)^j
a1 + (-1)^j a2 + j^j a3, scaled by (sum + 2) >> 2; the radix-2 outputs are
(a0 + a1 + 1) >> 1 and (a0 - a1 + 1) >> 1. Every output is saturated to 16
bits. Bank 0 then holds X[b] at address b, about (1/128) sum_m x[m]
exp(-j 2 pi b m / 128), packed {I[15:0], Q[15:0]}; subcarrier k (0..71) is at
address (k - 36) mod 128. When a symbol of unit-power resource elements has a
mean power of L^2 per decimated sample, an element of amplitude A appears in
bank 0 as about L A / sqrt(72). The unit test uses L = 4,096, which gives
DMRS values of 484 rms.

For the secondary pair, stage 1 reads each position from symbol 11 and from
symbol 12, rotates both and averages them, (r11 + r12 + 1) >> 1 per
component. Each stage waits for the writes of the one before, so a symbol
takes 595 cycles from its first read to its last write and the pair 736,
with capture reads that are not refused.

Secondary detection
===================

The secondary sequence of N_ID_SL = N_ID(1) + 168 N_ID(2) is the subframe-5
form of 3GPP TS 36.211, clause 6.11.2.1, in both symbols (clause 9.7.2.1),
with N_ID(2) given by the root. Detection is non-coherent on the averaged
pair Z, with the metric ``|A|`` of ::

  A(N_ID(1)) = sum over n = 0..61 of d(n) Z[(n + 5 - 36) mod 128]

with d(2i) = s(i + m1) c0(i) and d(2i + 1) = s(i + m0) c1(i) z(i + m1 mod 8)
as plus or minus 1, and the magnitude of the timing section. Eight lanes
accumulate eight hypotheses on every read of Z, so 168 hypotheses take 21
passes of 62 reads, and every lane's three m-sequences are 5-bit shift
registers loaded from the m-sequence at m0, m1 and m1 mod 8. (m0, m1) are
generated by walking N_ID(1) = 0..167 along the diagonals m1 - m0 = 1..7 of
the standard's table. The first of equal metrics wins. ``n_id`` =
N_ID(1) + 168 ``start_root``. The search takes 1,570 cycles after the pair's
transform.

Hand-over to demod_psbch
========================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - event
     - rule
   * - ``dmrs_valid``
     - 72 words on consecutive cycles after each DMRS transform, subcarriers
       0..71 in order, ``dmrs_value`` as read from bank 0
   * - ``estimate_start``
     - in the cycle in which the search ends, with ``n_id`` valid in that
       cycle; ``id_valid`` follows one cycle later
   * - ``symbol_start``
     - bank 0 holds the column's transform, or ``symbol_skip`` is 1; not
       before ``estimate_done`` and the LLR clear
   * - store ownership
     - both ports of the FFT store belong to ``demod_psbch`` from
       ``symbol_start`` to ``symbol_done``; ``store_rd_data`` is the pin
       register, so a read in cycle t is seen in cycle t + 2
   * - ``llr_done``
     - one cycle after the ``symbol_done`` of column 5; ``demod_psbch`` must
       have had its last LLR write accepted by then

Decoder, capture and abort
==========================

``decoder_wake`` rises after ``estimate_start`` and falls after ``llr_done``
or an abort. ``llr_clear`` is pulsed once, in the cycle after
``decoder_ready`` is first seen high with ``decoder_wake``, and the first
``symbol_start`` follows it, so no LLR is written before the clear. The LLR
writes of ``demod_psbch`` pass straight to the ports.

``capture_done`` pulses when the capture reads of column 5 have returned, or
when column 5 is skipped. Capture reads ask with ``rd_req`` and
``rd_addr`` from flip-flops, any number of them may be refused, and data is
taken three cycles after each grant. ``rd_valid`` is checked against that by
an assertion.

Latency
=======

The figures below are measured in the unit test for the nominal case and
counted from E, the cycle in which the subframe's last sample is stored. The
budget of each step is given with the result latency in :doc:`../plan`.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - step
     - with ``demod_psbch``
     - with the stand-in
   * - symbol 12 stored
     - E - 8,220
     - E - 8,220
   * - ID known (pair transform and search)
     - E - 5,910
     - E - 5,910
   * - estimates (column 0 transformed meanwhile)
     - about 890
     - 1,000
   * - one column (transform and ``demod_psbch``)
     - about 1,910
     - about 2,100
   * - ``capture_done``
     - E + 4,101
     - E + 5,164
   * - ``llr_done``
     - E + 5,847
     - E + 7,100

The stand-in holds the store for 1,000 cycles for the estimate and 1,500
cycles for each column. A column is a transform of about 600 cycles followed
by the work of ``demod_psbch``, because ``demod_psbch`` owns both banks of
the FFT store while it works and the next transform cannot overlap it.

Implementation figures
======================

Cell counts are from Yosys (``read_slang``, ``synth``, ``dfflibmap`` and
``abc`` with the slow liberty of the PDK, 1.08 V, 125 C), ``demod_psbch``
excluded. The whole of ``demod`` maps to 17,970 cells with ``abc -D 8680``
(Yosys 0.69). Each module synthesized alone, with the default ``abc``
script:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - module
     - cells
     - flip-flops
   * - ``fft128`` (the three below included)
     - 8,157
     - 1,331
   * - ``demod_complex_multiplier``
     - 3,802
     - 517
   * - ``fft128_butterfly``
     - 1,830
     - 373
   * - ``rotator``
     - 1,009
     - 145
   * - ``sss_detect`` (eight lanes of 521)
     - 6,292
     - 1,163
   * - ``demod_timing`` (``cordic`` 1,246)
     - 2,328
     - 335

This is about twice the 8,000 to 10,000 cells planned for the unit. The
multiplier, the butterfly and the lanes are the bulk.

An estimate of timing was made by global placement of the synthesized
netlist with OpenROAD, buffering by ``repair_design``, an estimated wire
load and an ideal clock at 8.680 ns with 0.261 ns uncertainty at the slow
corner: worst setup slack +0.36 ns, on the additions of the CORDIC iteration,
and every other endpoint with more than 1 ns. It is not a sign-off figure.
It was made before ``abort`` was registered at the input, with the unit
alone, so it could not show the paths from the sequencer's abort, and it has
not been repeated.

Verification
============

``tests/unit/demod`` drives ``demod`` with a capture-store model that
receives one sample every 60 cycles until the frozen last sample, refuses a
read in each write cycle, and returns data three cycles after a grant. The
test builds ``demod`` with ``BIN_LANES`` 9, so its edge cases sit at plus
and minus 30 kHz. The store is filled with the sync subframe of
``model/transmitter.py`` and ``model/sidelink.py`` at 1.92 Msps (complex
gain exp(0.7 j), offset, delay and white noise), scaled by 4,096 and rounded
to 16 bits. ``gen_case.py`` writes the case and its expected values from
``model/demod_sync.py`` and ``model/demod_psbch.py``. The testbench checks
bit for bit ``subframe_start``, ``fine_offset``, ``n_id``, every DMRS word
and its order, bank 0 at every ``symbol_start``, the skip flags and, with the
real ``demod_psbch``, every LLR write. It also checks the pulse counts, the
timing limit, ``busy``, the order of wake, clear and first LLR write, and
that no capture read comes after ``capture_done`` or reads a sample outside
the subframe or not yet stored.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 10 10 38

   * - case
     - N_ID_SL
     - offset
     - SNR
     - delay
     - other
   * - nominal
     - 197
     - +4 kHz
     - 10 dB
     - 0
     - also with 30% of reads refused at random
   * - edge_low
     - 42
     - -30 kHz
     - 25 dB
     - 0.3
     - confirmation one sample late; also aborted 300, 16,700 and 83,400
       cycles after ``start`` and restarted
   * - edge_high
     - 300
     - +30 kHz
     - 25 dB
     - 0.6
     - confirmation one sample early
   * - skip
     - 5
     - -2.5 kHz
     - 8 dB
     - 0.2
     - ``store_start`` at s + 100, column 0 skipped
   * - weak
     - 250
     - +11 kHz
     - 2 dB
     - 0.5
     -

``make -C tests/unit/demod test`` runs every case with a stand-in
``demod_psbch`` that takes the budgeted time, and ``make -C tests/unit/demod
real`` runs them with ``rtl/demod_psbch.sv`` and the LLR check. Every case
decodes with a CRC pass through the models of ``demod_psbch`` and
``decoder``.

Not covered by the test: a start whose primary windows are not in the store
(the sequencer does not send one, and the samples would read as zero), a
stream that stops before a window is stored (``demod`` waits until
``abort``), lanes other than 0, 4, 5 and 8, ``BIN_LANES`` other than 9, and
gate-level simulation. The block's own value of 5 is covered by the bench.

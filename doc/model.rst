=====================================
Reference model
=====================================

The reference model is written in Python 3 with numpy and lives in
``model/``. It builds the stimulus of the testbench, a sync subframe as a
transmitter sends it, and computes the result beats that ``slss`` must return
for that stimulus. The stimulus side works in floating point and is quantized
to the 12-bit samples of ``rx_data``. From those samples on, every unit model
works in integer arithmetic and is bit-exact with the RTL of its unit, so the
expected beats are exact.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``sidelink.py``
     - sequences, SL-BCH coding, PSBCH mapping and the SC-FDMA waveform of the
       sync subframe, as the standard defines them
   * - ``transmitter.py``
     - subframes at 15.36 Msps, channel, noise and 12-bit quantization
   * - ``front_end.py``, ``search.py``, ``demod_sync.py``,
       ``demod_psbch.py``, ``decoder.py``
     - bit-exact models of the units
   * - ``receiver.py``
     - composition of the unit models into the result beats of a run
   * - ``gen_cases.py``
     - the test cases, written to ``tests/cases/``
   * - ``test_sidelink.py``
     - self-test of ``sidelink.py``, and of the search overrun in
       ``search.py`` and ``receiver.py``

Sync subframe
=============

The subframe occupies the six central resource blocks (72 subcarriers,
``k`` = 0 to 71). Its 14 SC-FDMA symbols have the normal cyclic prefix, which
is 10 samples at 1.92 Msps on the first symbol of each slot (symbols 0 and 7)
and 9 samples on the others, so the subframe is 1,920 decimated samples long.

======  ==========================  ===========  ====================
symbol  content                     subcarriers  useful part from s
======  ==========================  ===========  ====================
0       PSBCH                       0 to 71      10
1, 2    PSSS                        5 to 66      147, 284
3       PSBCH                       0 to 71      421
4       DMRS 0                      0 to 71      558
5       PSBCH                       0 to 71      695
6       DMRS 1                      0 to 71      832
7, 8    PSBCH                       0 to 71      970, 1107
9       DMRS 2                      0 to 71      1244
10      PSBCH                       0 to 71      1381
11, 12  SSSS                        5 to 66      1518, 1655
13      PSBCH, punctured (empty)    none         1792
======  ==========================  ===========  ====================

The right-hand column counts decimated samples from the first sample of the
subframe (``s``). The PSSS symbols are identical and 137 samples apart.

Subcarrier ``k`` sits at (``k`` - 36 + 1/2) x 15 kHz and its phase is zero
where the useful part of each symbol starts. After the receiver multiplies the
useful part by exp(-j pi n / 128), subcarrier ``k`` falls on bin
(``k`` - 36) mod 128 of the 128-point FFT.

The model relies on the following rules of 3GPP TS 36.211 and
3GPP TS 36.212.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - item
     - rule
     - clause
   * - PSSS
     - Zadoff-Chu sequence of length 63 without its middle element, root 26
       for ``N_ID_SL`` 0 to 167 and 37 for 168 to 335
     - 36.211, 9.7.1.1
   * - SSSS
     - SSS of the downlink with N_ID(1) = ``N_ID_SL`` mod 168 and
       N_ID(2) = ``N_ID_SL`` div 168, the subframe 5 sequence in both
       symbols for sidelink transmission modes 3 and 4
     - 36.211, 9.7.2.1 and 6.11.2.1
   * - PSSS and SSSS power
     - amplitude sqrt(72/62), so each symbol has the power of a full symbol
     - 36.211, 9.7.1.2 and 9.7.2.2
   * - DMRS
     - length-71 Zadoff-Chu base sequence of 72 elements, group
       floor(``N_ID_SL`` / 16) mod 30, no hopping, cyclic shift
       floor(``N_ID_SL`` / 2) mod 8, cover [+1 +1 +1] for even and
       [+1 -1 +1] for odd ``N_ID_SL``
     - 36.211, 9.8, 5.5.1 and 5.5.2.1
   * - SL-BCH CRC
     - gCRC16, register cleared at the start, 48 payload bits a0 to a47
       followed by p0 to p15
     - 36.212, 5.4.1 and 5.1.1
   * - channel code
     - tail-biting convolutional code, K = 7, generators 133, 171 and 165
       (octal), 192 coded bits
     - 36.212, 5.1.3.1
   * - rate matching
     - sub-block interleaver of 32 columns on each output stream, bit
       collection and circular repetition to E = 1,008
     - 36.212, 5.1.4.2
   * - channel interleaver
     - 7 columns (one per PSBCH symbol, the punctured symbol 13 included)
       of 72 rows of QPSK bit pairs, written by rows and read by columns
     - 36.212, 5.4.1 and 5.2.2.8
   * - scrambling
     - Gold sequence with c_init = ``N_ID_SL`` over the 1,008 bits in
       transmission order
     - 36.211, 9.6.1 and 7.2
   * - modulation and precoding
     - QPSK, then a 72-point DFT scaled by 1/sqrt(72) on each symbol
     - 36.211, 7.1.2 and 5.3.3
   * - baseband signal
     - half-subcarrier shift, normal cyclic prefix of 160 and 144 Ts
     - 36.211, 9.9 and 5.6

Transmitted bit ``t`` (``t`` = 144 x column + 2 x row + ``b``) carries
rate-matched bit ``e`` = 2 x (7 x row + column) + ``b``, and rate-matched bit
``e`` repeats mother-code bit ``mother_index(e)``. Mother-code bits are
numbered 3 x ``i`` + stream, in the order d0(0), d1(0), d2(0), d0(1).

Stimulus
========

``transmitter.py`` evaluates the continuous-time waveform of each symbol at
the sample instants of 15.36 Msps, so a fractional start of the subframe is an
exact delay. The waveform is divided by sqrt(72), so a symbol of unit-power
resource elements has unit mean power per sample. The channel multiplies it by
a complex gain and by exp(j 2 pi f n / 15.36 MHz), with ``n`` the raw index in
the file, and adds complex white Gaussian noise. The SNR is the ratio of the
received symbol power to the noise power within the 1.08 MHz of the 72
subcarriers, which is the SNR per resource element. The noise over the whole
15.36 MHz is therefore 14.2 times stronger than that.

Samples are scaled so that a received symbol of unit power is 256 LSB RMS,
then rounded half up and saturated to -2,048..2,047 on I and on Q. At this
level and a ``SEARCH_SHIFT`` of 0, the 4-bit search samples sit at -8 or 7
most of the time (93% of them in ``no_signal``). Every case has its own seed
for the numpy generator, so ``gen_cases.py`` writes the same files on every
run with the same numpy.

Composition
===========

``receiver.py`` runs the unit models over the raw samples of a case in the
order of the data path. The front end decimates every sample. The search runs
over every decimated sample, without a flush unless it is overrun (see Search
overrun). The first confirmation is accepted, the capture store keeps the
samples up to index c + 1,772 (c being the confirmed start of the first
primary symbol's useful part), and ``demod_sync``, ``demod_psbch`` and
``decoder`` turn the stored samples into the two beats of the result,
formatted as :doc:`interface` specifies.

The composition assumes the following of the run.

* ``ENABLE`` is set and the search and capture regions are open before raw
  sample 0 arrives, so the front end and the search start from a flush at
  raw index 0.
* Every register is at its reset value, except those that a case's
  ``case.txt`` lists (``WINDOW_PERIOD`` 1 in the ``adjacent`` and
  ``store_resume`` cases).
* A result forms within 192 decimated samples (11,520 ``clk_core`` cycles) of
  the last sample of its subframe. A confirmation in that span is dropped.
* With ``WINDOW_PERIOD`` above 1, the search closes when the result forms and
  no later confirmation is accepted. With 1, the search stays open and the
  next confirmation after the result is accepted.
* The store resumes within 147 decimated samples (8,820 cycles) of the last
  sample of the previous subframe. The composition evaluates the next
  subframe for every resume point in that span and stops if the beats differ.
* A confirmation whose index lies before the store's resume is dropped, as
  the sequencer drops it: one at or before the previous subframe's last
  sample in every case, and one inside the resume span only if every resume
  point lies after it. The composition stops if the resume points disagree.

The expected results come from the samples of the file alone. Samples that a
testbench sends after the file can add a result only while the search is
open, which with a ``WINDOW_PERIOD`` above 1 ends when the result forms.
Four passes of the ``no_signal`` noise give no confirmation, and their largest
search metric is 6,720 against the threshold of 8,192.

``gen_cases.py`` stops with an error, and writes no ``expected.hex``, when a
unit model or one of its functions is missing, when an assumption above does
not decide the outcome, or when a case does not decode as it is meant to
(wrong ``N_ID_SL`` or payload, a received CRC other than the transmitted
one, unexpected CRC status, a lane more than one away from the true offset,
or a subframe start more than 3 decimated samples from the true one).

A case can state that its parity decodes with errors. Its received CRC must
then differ from the transmitted one and its CRC must fail, while every other
field must still decode as above. ``metric_hold`` is such a case. Its
subframe is sent with a correct CRC, and near the decoder's limit the
traceback gives the payload right and some parity bits wrong. The generator
also requires that bit 13 of the final path metric of state 1 is set and
that the traceback from the best state with that bit cleared gives other
bits, so that the case shows a metric bit lost while the trellis holds.

A case can also send more subframes than it decodes, and it then names the
subframes whose results it expects. ``hold_pair`` sends two sync subframes
123 decimated samples apart, and only the second, whose score wins the
confirmation hold, is decoded. The generator also requires that the search
sends another candidate, with another metric, when bit 11 of the repeat lanes'
largest power is set before R is formed, so that the case shows that bit
deciding the hold.

Search overrun
==============

``expected_results`` has no timing and takes the samples to come at the
specified rate, which never overruns the search. ``gen_cases.py`` uses it.
``stream_outcome`` also takes the ``clk_core`` cycle in which the receive
FIFO delivers each raw sample, which must be at least 4 cycles after the one
before, and applies the search overrun of :doc:`interface` (Search overrun).

* Decimated sample d reaches the search 10 cycles, the front end's latency,
  after raw sample 8d + 7 is delivered.
* From the 129th sample after a flush, a sample that comes less than
  36 + (``BIN_LANES`` + 1) / 2 cycles after the one before is an overrun.
  ``search.run`` lists it in place of the pulses of the sample before it and
  of every later sample up to the next flush.
* The flush comes two cycles after the early sample, and the front end
  restarts with the first raw sample delivered after that cycle.
* An overrun by the last sample of the subframe in progress, or by an
  earlier one, aborts it. The store of a later subframe starts at the first
  decimated sample of the new run.

The outcome lists the results, the number of aborted subframes, and each
overrun with the decimated index of its early sample and the raw index on
which the front end restarts. With ``WINDOW_PERIOD`` above 1, an overrun
after a subframe's last sample but within the 192 decimated samples in which
its result forms can come before or after the search closes. It therefore
stops the composition with an error, because ``SEARCH_OVERRUN`` is not
decided. The model of releases 1.0 and 1.1 has no timing, and none of the
cases changed when the overrun was added, because ``gen_cases.py`` takes the
specified rate.

Test cases
==========

Each case is a folder in ``tests/cases/`` with three files.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - file
     - contents
   * - ``rx.hex``
     - one raw sample a line, six hex digits {I[11:0], Q[11:0]}, raw index 0
       first
   * - ``expected.hex``
     - the result beats in order, 16 hex digits a line, header beat then
       payload beat for each result, and no beat when no result is expected
   * - ``case.txt``
     - identity, payload, offset, gain, true start and last raw sample of each
       subframe, SNR, register settings and the expected results in words

Both hex files begin with one ``//`` comment line, which ``$readmemh`` skips.
The true start of a subframe is given as a fractional raw index.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 9 13 10 34

   * - case
     - ``N_ID_SL``
     - offset
     - SNR
     - start (raw)
     - samples
     - purpose
   * - ``workload``
     - 197
     - +4 kHz
     - 10 dB
     - 6,144.375
     - 23,168
     - sustained run, one random non-zero payload
   * - ``no_signal``
     -
     -
     -
     -
     - 23,040
     - 1.5 ms of noise at the workload noise power, no result
   * - ``offset_high``
     - 42
     - +15 kHz
     - 25 dB
     - 4,800.625
     - 21,760
     - upper edge of the offset range, true timing and bin
   * - ``offset_low``
     - 300
     - -15 kHz
     - 25 dB
     - 5,210.5
     - 22,144
     - lower edge of the offset range, true timing and bin
   * - ``crc_fail``
     - 101
     - -2.5 kHz
     - 15 dB
     - 6,000.25
     - 22,912
     - p4 and p11 of the sent CRC inverted, result with a CRC failure
   * - ``payload2``
     - 58
     - +1.5 kHz
     - 6 dB
     - 6,400.875
     - 23,424
     - second payload, root 26
   * - ``adjacent``
     - 250
     - +2 kHz
     - 3 dB
     - 1,536.25 and 16,896.25
     - 33,920
     - two subframes back to back, two results
   * - ``stream_break``
     - 7
     - 0
     - 20 dB
     - 6,144
     - 23,040
     - subframe for a break made by the testbench
   * - ``mid_period``
     - 333
     - -6 kHz
     - 12 dB
     - 18,432.5
     - 35,456
     - subframe 1.2 ms into the file
   * - ``low_snr``
     - 25
     - +1 kHz
     - -1 dB
     - 6,144.5
     - 23,168
     - near the search's limit, noisy path metrics in the decoder
   * - ``low_snr_lane3``
     - 139
     - +1 kHz
     - -1 dB
     - 6,144.5
     - 23,168
     - as ``low_snr``, with an ID decided by another secondary detection lane
   * - ``low_snr_lane7``
     - 175
     - +1 kHz
     - -1 dB
     - 6,144.5
     - 23,168
     - as ``low_snr``, with an ID decided by the last secondary detection lane

The ``adjacent`` and ``mid_period`` files are longer than the others because
their subframes end more than 2 ms into the file. The ``expected.hex`` of
``stream_break`` holds the result of the unbroken stream, which a break after
the last sample of the subframe keeps and a break before it removes.

Regenerating the cases
======================

``make cases`` runs ``python3 model/gen_cases.py`` and rewrites every case.
Names given on the command line select cases, and ``--stimulus-only`` writes
``rx.hex`` and ``case.txt`` without running the unit models. The self-test of
the standard's rules, and of the search overrun on the ``stream_break`` and
``adjacent`` cases, runs with
``python3 model/test_sidelink.py``.

=======
decoder
=======

The decoder turns the 192 soft values of the broadcast channel's mother code
into the 48-bit payload and its CRC status. The demapper accumulates every
LLR into the decoder's LLR memory, so de-rate-matching is finished when
``llr_done`` arrives. The decoder then runs a wrap-around Viterbi decoder for
the tail-biting convolutional code of 3GPP TS 36.212 (Multiplexing and
channel coding), clause 5.1.3.1, and checks the CRC of clause 5.1.1. It runs
on the decoder region's clock and is reset by ``rst_n``.

The reference model is ``model/decoder.py``. It is bit-exact with the RTL,
including the order of ties, the modulo path metrics and the best state.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - decoder region clock, synchronized core reset
   * - ``region_en``
     - in
     - region enable, used only by the SRAM wrappers' assertions
   * - ``abort``
     - in
     - pulse, drops the subframe (see `Special cases`_)
   * - ``llr_clear``
     - in
     - pulse, zeroes the LLR memory and abandons any decode in progress
   * - ``llr_valid``, ``llr_index``, ``llr_value``
     - in
     - transfer of one 6-bit signed LLR for mother-code bit ``llr_index``
       (0 to 191)
   * - ``llr_ready``
     - out
     - high on alternate cycles while transfers are accepted
   * - ``llr_done``
     - in
     - pulse, every LLR has been sent and decoding may start
   * - ``result_valid``
     - out
     - pulse, the three result outputs below are new
   * - ``payload``
     - out
     - a0 to a47, a0 at bit 47
   * - ``crc_received``
     - out
     - received parity p0 to p15, p0 at bit 15
   * - ``crc_ok``
     - out
     - 1 when the CRC of the decoded payload equals ``crc_received``
   * - ``busy``
     - out
     - high from the cycle after ``llr_clear`` to the cycle of
       ``result_valid``, or until an abort takes effect

The result outputs hold their values until the next ``result_valid`` and are
zero after reset.

LLR memory
==========

The LLR memory is one ``sram_sp_256x32``. Word ``j`` (0 to 63) holds the soft
values of the three coded bits of trellis step ``j``, which are mother-code
bits ``3j``, ``3j+1`` and ``3j+2`` (d0, d1 and d2 of step ``j``). Words 64 to
255 are not used.

=========  ================================
bits       content
=========  ================================
9:0        soft value of bit ``3j`` (d0)
19:10      soft value of bit ``3j+1`` (d1)
29:20      soft value of bit ``3j+2`` (d2)
31:30      zero
=========  ================================

Soft values are 10-bit two's complement. A positive value means that the bit
is more likely 0.

``llr_clear`` writes zero to words 0 to 63 in the 64 cycles that follow it.
With ``llr_clear`` in cycle 0, ``llr_ready`` is first high in cycle 66 or 67
and then on every second cycle until ``llr_done``. Every transfer adds
``llr_value`` to the soft value of bit ``llr_index`` and saturates the sum
to -512..511. Saturation is applied after each transfer, so a value that has
reached 511 drops by the next negative LLR.

A transfer costs one read and one write of the single-port SRAM. Each
transfer is held in an input register, split into word and lane
(``llr_index`` times 171, shifted right by 9, gives ``llr_index / 3``
exactly for indices below 512), read, added and written back five cycles
after it was accepted. The value is placed on its own lane with zero on the
other two a stage before the adder, and all three lanes of the word are
added and saturated at once, so no lane select stands between the SRAM
register and the write register. Reads fall on one phase of ``llr_ready``
and writes on the other, so the sustained rate is one transfer every 2
cycles. The read of a transfer comes before the write of the transfer
accepted 2 cycles earlier, so when both address the same word the adder
takes that transfer's result from the write register instead of the SRAM
data. The address comparison for this is registered a cycle ahead. Transfers
to one index can therefore follow each other at the full rate.

``llr_done`` is accepted only while ``llr_ready`` toggles, and a transfer in
the same cycle is included. Decoding starts once the last write has been
made.

Viterbi decoder
===============

State and trellis
-----------------

A state is the six previous input bits with the newest at bit 5. For input
bit ``c`` from state ``s`` the encoder register is ``{c, s}`` (7 bits), and
coded bit ``di`` is the parity of that register masked by generator ``Gi``
(G0 = 133, G1 = 171, G2 = 165 octal). The next state is ``{c, s[5:1]}``.
State ``t`` is reached from states ``2 (t mod 32)`` (even) and
``2 (t mod 32) + 1`` (odd) with input bit ``t[5]``. Every generator taps the
oldest bit, so the coded triple of the odd branch is the complement of that
of the even branch.

Branch and path metrics
-----------------------

The metric of a coded triple is the sum of the soft values of those of its
bits that are 1 (12-bit signed, -1536 to 1533), and the decoder keeps the
smaller path metric. This differs from the usual soft distance
(sum of ``|soft|`` over the bits that disagree with the hard decision) by
a constant per step, so the decisions are the same and no absolute value is
formed.

The 64 ACS units close one trellis step per cycle. Path metrics are 15-bit
unsigned and wrap, and every comparison takes the sign of a 15-bit
difference. The width follows from the spread of the path metrics. The
distance form of the branch metric lies between 0 and 1536, and any state
can be reached from any other in 6 steps, so the path metrics of one step
never differ by more than 6 x 1536 = 9216. Two candidates of one ACS differ
by at most 9216 + 1536 = 10752, which is below 2^14, so the sign of their
15-bit difference is always right. The model checks the bound against exact
integer metrics at every step.

The even candidate wins a tie. The decision bit of state ``t`` is 1 when the
odd predecessor was taken.

Passes
------

All 64 path metrics start at zero. The trellis runs three times around the
64 words (steps 0 to 191, step ``k`` using word ``k mod 64``) and writes the
64 decisions of each step into one word of the survivor memory
(``sram_sp_256x64``, word ``k`` for step ``k``). The LLR word of a step is
read 4 cycles ahead of its ACS cycle and registered at the SRAM pins. The
eight branch metrics and the eight metric differences are formed in the next
cycle and pass two register stages, so that the second can be placed among
the ACS units that it feeds. The ACS loop never waits. The decisions of a
step are registered once more at the survivor memory and written one cycle
after the step.

Best state and traceback
------------------------

After step 191 the 64 path metrics are scanned one a cycle for the
smallest under the same modulo compare, and the lowest state wins a tie.
The 64-way selection and the compare take a cycle each. The selection uses a
one-hot register that shifts with the scan, so that no select bit drives all
64 metric registers.
The traceback starts from that state and reads the survivor words of steps
191 down to 64, one a cycle. From the state ``t`` after step ``k`` and the
decision bit ``b`` of ``t`` in word ``k``, the state after step ``k - 1``
is ``{t[4:0], b}``. The decoded bit of step ``k`` is ``t[5]``, and steps 64
to 127 give c0 to c63 (c63 first). Bits c0 to c47 are the payload a0 to a47
and c48 to c63 the received parity p0 to p15.

CRC check
=========

The parity of 3GPP TS 36.212, clause 5.1.1, uses gCRC16(D) = D^16 + D^12 +
D^5 + 1 with the register cleared and no inversion. Because the traceback
delivers the payload last bit first, the RTL adds D^(63-i) mod gCRC16(D) to
the remainder for every payload bit a(i) that is 1, forming each power from
the previous one by a single shift. The remainder equals the one that a
serial register fed from a0 produces, and ``crc_ok`` compares it with
``crc_received``.

Timing
======

=========================================  ================
step                                       cycles
=========================================  ================
clearing                                   64
one transfer, sustained                    2
drain of the last transfer                 1 to 5
forward pass, 192 steps and pipeline       197
best state                                 66
traceback, 128 reads and pipeline          131
result                                     2
``llr_done`` to ``result_valid``           397 to 401
=========================================  ================

The last figure is measured in the unit test. With the 1,008 LLRs of one
subframe the accumulation needs at least 2,016 cycles, which is spread over
the demapper's six broadcast-channel symbols.

Special cases
=============

``llr_clear`` is honoured in every state. A decode in progress is abandoned
without ``result_valid``, accumulation writes in flight are discarded
together with a transfer in the cycle of ``llr_clear``, and clearing starts
again from word 0. ``llr_done`` outside accumulation is ignored.

``abort`` passes one register before it reaches the control, because it
comes across the die from the sequencer. The registered copy returns the
state machine, the forward pipeline, the best-state scan and the traceback
to idle and suppresses ``result_valid``, which gives the timing at the ports
stated with the decoder interface in :doc:`../plan`. Accumulation writes
already accepted are not cancelled. They are harmless, because the next
subframe starts with ``llr_clear``. The decoder region can close as soon as
``busy`` is seen low.

The sequencer sends ``abort`` only while the demodulation region is open, so
the decoder region may close on the edge that registers it. The registered
copy then holds until the region reopens and clears the already idle decoder
once more, before any ``llr_clear`` can arrive.

An ``llr_index`` above 191 is not allowed and an assertion reports it.

Implementation
==============

Synthesized alone (Yosys 0.69 with ``read_slang``, ``synth``,
``dfflibmap`` and ``abc -D 8680`` on the slow-corner library of the PDK,
1.08 V, 125 C), the decoder is 20,244 cells and 281,600 um2 besides its two
SRAMs, with 1,954 flip-flops. The 64 ACS units take about 17,600 of the
cells and 220,000 um2, each with its 15-bit metric register, two candidate
adders, the three-input adder of the comparison and the selecting
multiplexer.

The ACS loop closes in one cycle. On the synthesized netlist of the RTL
before the second branch-metric stage, with ideal clocks and no wire
parasitics, its worst path had 2.6 ns of slack at 8.68 ns, and this has not
been repeated. Wires take a large part of that margin, so the 64 ACS units
must be placed as one compact group. The clear and step enables of the 960
metric registers each come from one flip-flop, so placement must also buffer
them within the cycle.

Verification
============

The unit test in ``tests/unit/decoder`` (``make -C tests/unit/decoder``)
encodes random payloads with an encoder written from the standard, checks
that encoder and the CRC against ``model/sidelink.py``, adds noise and feeds
the 192 soft values as 6-bit LLR transfers in random order, many repeated
and some back to back on one index, with random gaps. The testbench compares
the payload, ``crc_received``, ``crc_ok``, the traceback start state and a
signature of all 192 decision words with the model, and the runner checks
that clean codewords decode without error. Other cases saturate soft values,
put every soft value near the rails with strong errors, and abandon decodes
with ``llr_clear`` during decoding and during accumulation. The SRAM
wrappers' region assertions and the decoder's own assertions are live.

The unit test leaves ``abort`` unconnected, which Verilator ties low. At the
top level ``test=stream_break`` breaks the stream once the decoder region is
open and checks the abort, the closed gates and the next decode.

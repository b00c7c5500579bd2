==============================================================
032 Probe of release 1.1 with the ungated spare flip-flops cut
==============================================================

Run 032 tests the cause that run 029's record gives for release 1.1's
``clk_core`` skew and insertion delay before the tree stage is changed. A new
clone of commit dc02677 (release 1.1) ran ``make cts FLOW_CORES=8`` into an
empty ``build/`` and then ``make probe FLOW_CORES=4``. A copy of its placed
database then went through the tree stage again with the ten flip-flops of
the five spare groups on the ungated tree cut from the clock before the trunk
is built, their clock pins held low by one tie cell, and through ``make
probe`` once more. That cut is a short probe-only script, sourced ahead of
``flow/clock_tree.tcl`` and not committed, since no release clocks its spares
so. Both probes were read
with this revision's clock report (``scripts/clock_report.tcl``, which now
gives the arrivals and the extent of each tree and unit and the loads of
every clock net) on the probe's global-route parasitics at the slow corner.
Nothing was routed in detail.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ungated spares cut
   * - ``clk_core`` insertion delay
     - 2.633 ns (``u_capture.g_bank[0]`` SRAM clock pin)
     - 2.570 ns (a register of ``zone_capture_1``)
   * - ``clk_core`` skew
     - 0.591 ns
     - 0.516 ns
   * - earliest sink
     - 2.041 ns (``zone_search_0``)
     - 2.054 ns (``zone_search_0``)
   * - gate arrival window
     - 44 ps
     - 59 ps
   * - ``clk_rx`` skew
     - 0.187 ns
     - 0.170 ns
   * - clock nets over 8 loads
     - 8 (the widest 16, ``clknet_2_1_0_clk_decoder_tree``)
     - 9
   * - ungated tree: sinks, mean, earliest, latest
     - 872, 2.325, 2.170, 2.438 ns
     - 862, 2.352, 2.197, 2.496 ns
   * - ungated tree: extent of its sinks (x span plus y span)
     - 3,069 um
     - 3,069 um

The trees of release 1.1 at the probe, by root:

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - mean
     - earliest
     - latest
     - extent
   * - ``clk_capture_tree``
     - 1,209
     - 2.361
     - 2.183
     - 2.435
     - 2,379 um
   * - ``zone_capture_1``
     - 73
     - 2.507
     - 2.490
     - 2.520
     - 557 um
   * - ``zone_capture_2``
     - 127
     - 2.352
     - 2.320
     - 2.398
     - 613 um
   * - ``clk_decoder_tree``
     - 1,994
     - 2.334
     - 2.143
     - 2.387
     - 2,163 um
   * - ``clk_demod_tree``
     - 3,803
     - 2.395
     - 2.249
     - 2.482
     - 2,644 um
   * - ``zone_demod_3``
     - 260
     - 2.349
     - 2.338
     - 2.380
     - 570 um
   * - ``clk_search_tree``
     - 2,863
     - 2.376
     - 2.218
     - 2.453
     - 1,946 um
   * - ``zone_search_0``
     - 11
     - 2.042
     - 2.041
     - 2.043
     - 98 um
   * - ``clock_ungated``
     - 872
     - 2.325
     - 2.170
     - 2.438
     - 3,069 um
   * - SRAM clock pins (nine nets)
     - 9
     - 2.309 to 2.633
     -
     -
     -

Diagnosis
=========

Cutting the ungated spare flip-flops leaves the ungated tree as wide as
before and makes its latest sink later, not earlier. Its extent is set by
its own registers: the core side of ``rx_fifo`` reaches x = 95 um beside the
capture gate, ``result_out`` and the sequencer's result registers stand at
x = 2,140 to 2,204 um, and the gate enable flip-flops stand beside their
gates. One tree over these sinks is as wide as the die whatever the spares
do, which confirms the plan's reading (design_review M1): the ungated branch
has to be split by place into subtrees with their own roots.

The probe also shows the other ends of the skew. The search zone arrives
0.33 ns before its region's mean, because the balancing stage pads a region
only at its root. The SRAM clock pins and ``zone_capture_1`` arrive up to
0.27 ns after their region's mean, because the balancing read placement
parasitics, in which the long zone feeds and the SRAM pins look up to
0.19 ns earlier than the global routes make them, and one SRAM pin got a
padding buffer that the same reading called for. Eight clock nets of the
search and decoder trees drive 16 loads each (design_review M3).

The fixes that follow are in run 033: the ungated subtrees, a padding of
every tree root to the slowest register tree with global-route parasitics,
and the split of every clock net over 8 loads at the tree stage.

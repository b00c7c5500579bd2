==============================================================
033 Release 1.3 clock tree at the probe (development)
==============================================================

Run 033 builds this revision's tree stage on run 032's placed database of
release 1.1 (the same RTL and placement, so that only the tree differs) and
judges it with ``make probe FLOW_CORES=6``. The tree stage ran alone
(``do-cts`` of the flow with ``NUM_CORES=6``) in four attempts, and the
probe ran on the first and the last. Nothing was routed in detail, and the
revision's RTL, reset tree and tie cells were not in this database. The same
clock report also read run 032's routed and extracted database of release
1.1, to compare the probe's parasitics with the router's.

Changes
=======

- ``flow/ungated_trees.tcl`` splits the ungated sinks by place. The
  sequencer's median and ``result_out``'s seed two subtrees, every other sink
  joins the nearest one within 500 um or starts one of its own, and each
  subtree's root stands at its centroid, fed from the ungated tap through a
  do-not-touch feed with a repeater every 700 um. This run has seven:
  ``control`` (569 sinks), ``result`` (199, with the sequencer's result
  registers) and five far subtrees of 4 to 46 sinks (the core side of
  ``rx_fifo``, the enable flip-flops and the spare groups beside them).
- ``flow/clock_fanout.tcl`` now runs at the tree stage, before the balance,
  and splits a net over 8 loads by cloning its driver onto the same input
  net, so that every load keeps its depth. It cloned eight second-level
  buffers of the search and decoder trees and the root of ``result``, each
  from 16 loads to two copies of 8.
- ``flow/balance.tcl`` pads every root (region trees, zones, ungated
  subtrees, SRAM clock nets) up to the mean of the slowest register tree of
  at least 100 sinks, with the padding buffer from sg13g2_buf_2 to
  sg13g2_buf_16 that lands nearest, and reads global-route parasitics
  (``flow/repair.tcl`` routes the tree database globally first).
- ``flow/macro_clock.tcl`` feeds an SRAM clock pin from the highest tree
  buffer within 400 um that has a load to spare.

Attempts
========

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - a
     - subtrees, clone split, padding with sg13g2_buf_4 on placement
       parasitics
     - probe: skew 0.471 ns, insertion 2.699 ns, no clock net over 8. The
       padding aimed at 2.445 ns on placement parasitics and one step of
       sg13g2_buf_4 added up to 0.15 ns, so the zones and capture SRAMs,
       which the global routes read up to 0.19 ns later, ended late.
   * - b
     - padding on global-route parasitics, a zone later than its region fed
       from the gate
     - stopped: the zone's feed on the gate saved 0.033 ns, and the odb edit
       under global-route parasitics stopped the session (EST-0104)
   * - c
     - the late zone's feed buffer removed
     - stopped: ``zone_capture_1`` gained 0.1 ns but its feed wire on the
       gated buffer's net slowed the whole capture tree to 2.488 ns, and
       four trial buffers a step took 34 minutes
   * - d
     - as a to c, with the zone left as built, the target from trees of at
       least 100 sinks, and the slowest fitting buffer tried first
     - probe below

Probe of attempt d
==================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 probe (run 032)
     - attempt d probe
     - release 1.1 routed (run 032)
   * - ``clk_core`` insertion delay
     - 2.633 ns
     - 2.555 ns (``zone_capture_1``)
     - 2.476 ns
   * - ``clk_core`` skew
     - 0.591 ns
     - 0.342 ns
     - 0.542 ns
   * - earliest sink
     - 2.041 ns (``zone_search_0``)
     - 2.212 ns (sequencer)
     - 1.935 ns (``zone_search_0``)
   * - gate arrival window
     - 44 ps
     - 60 ps
     - 29 ps
   * - ``clk_rx`` skew
     - 0.187 ns
     - 0.168 ns
     - 0.150 ns
   * - clock nets over 8 loads
     - 8
     - 0
     - 8
   * - setup WNS, ``func``
     - +0.007 ns
     - +0.020 ns
     -

The balance target was 2.429 ns, the mean of ``clk_demod_tree`` at the
global route of the tree stage. At the probe the trees read:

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
     - 2.367
     - 2.218
     - 2.465
     - 2,379 um
   * - ``zone_capture_1``
     - 73
     - 2.542
     - 2.525
     - 2.555
     - 557 um
   * - ``zone_capture_2``
     - 127
     - 2.349
     - 2.335
     - 2.366
     - 613 um
   * - ``clk_decoder_tree``
     - 1,994
     - 2.405
     - 2.223
     - 2.455
     - 2,163 um
   * - ``clk_demod_tree``
     - 3,803
     - 2.410
     - 2.298
     - 2.532
     - 2,644 um
   * - ``zone_demod_3``
     - 260
     - 2.375
     - 2.363
     - 2.406
     - 570 um
   * - ``clk_search_tree``
     - 2,863
     - 2.420
     - 2.250
     - 2.473
     - 1,946 um
   * - ``zone_search_0``
     - 11
     - 2.415
     - 2.414
     - 2.415
     - 98 um
   * - ``clock_ungated_control``
     - 569
     - 2.367
     - 2.212
     - 2.397
     - 1,641 um
   * - ``clock_ungated_result``
     - 199
     - 2.347
     - 2.331
     - 2.372
     - 535 um
   * - five far ungated subtrees
     - 104
     - 2.343 to 2.482
     -
     - 2.496
     - 34 to 789 um
   * - SRAM clock pins (nine nets)
     - 9
     - 2.326 to 2.540
     -
     -
     -

Open
====

The skew is within the revision's 0.45 ns at the probe, and the insertion
delay is 0.105 ns over its 2.45 ns there. The probe is not the sign-off
reading: on release 1.1's routed database the router's extraction read the
capture trees 0.16 to 0.18 ns earlier than the probe did, the demodulation
and decoder trees 0.05 to 0.09 ns earlier, and the old ungated tree, whose
route kept the 800 um detour, 0.04 ns later. The latest sinks of attempt d
are ``zone_capture_1`` and the two capture SRAMs fed from it, which the
balance cannot speed up, and the late end of ``clk_demod_tree`` at 0.12 ns
over its mean. Whether the routed tree meets 2.45 ns is for the next routed
run to show. Padding on global-route parasitics leaves each tree off by the
router's own difference, which is not the same for every branch.

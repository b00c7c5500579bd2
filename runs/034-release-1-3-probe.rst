==============================================================
034 Release 1.3 sources and tree at the probe (development)
==============================================================

Run 034 is the first run of release 1.3's sources with its whole tree stage:
``make layout-parasitics FLOW_CORES=8 CORES=6`` in a new clone of commit
9e57093 with an empty ``build/``, and ``make probe FLOW_CORES=3`` on its tree
database beside it. The clone holds the RTL with the overrun break and the
metal revision ties, the core reset tree, the ties' placement and run 033's
tree stage. It holds neither the post-route round of release 1.3 nor its
removal of the hold round. Global routing passed with no overflow, and
detailed routing was stopped in its third iteration (10,845 and then 4,967
violations after the first two) to leave the cores to the landing's CI run,
so no routed or extracted figure of it is here.

Synthesis, floorplan and placement
==================================

The floorplan kept the four metal revision ties (``floorplan: 4 metal
revision ties kept``), and after global placement::

    revision_ties: ties at 1553.28, 997.92 um beside spare group 36, 72.6 um from the centroid of their 4 loads
    reset_tree: core_rst_n from u_reset_core.sync_rst_n$_DFF_PN0_, 291 placement buffers removed, 1 other loads on the ungated branch
    reset_tree: 293 buffers with their diodes, search 138 loads, buffers 23/3/1; capture 140 loads, buffers 22/3/1; demod 708 loads, buffers 94/12/2/1; decoder 162 loads, buffers 27/4/1; ungated 586 loads, buffers 84/11/2/1

Clock tree
==========

The ungated sinks went to seven subtrees (``control`` 578, ``result`` 200,
and five far subtrees of 1 to 46 sinks), and the balance target was
2.410 ns, the mean of ``clk_demod_tree``. The probe read:

.. list-table::
   :header-rows: 1

   * - figure
     - run 034 probe
     - run 033 probe
     - release 1.1 probe (run 032)
   * - ``clk_core`` insertion delay
     - 2.590 ns (``zone_capture_0``)
     - 2.555 ns
     - 2.633 ns
   * - ``clk_core`` skew
     - 0.456 ns
     - 0.342 ns
     - 0.591 ns
   * - earliest sink
     - 2.134 ns (``clk_decoder_tree``)
     - 2.212 ns
     - 2.041 ns
   * - gate arrival window
     - 67 ps
     - 60 ps
     - 44 ps
   * - ``clk_rx`` skew
     - 0.102 ns
     - 0.168 ns
     - 0.187 ns
   * - clock nets over 8 loads
     - 0
     - 0
     - 8
   * - setup WNS, ``func``
     - -0.439 ns, 3 endpoints
     - +0.020 ns
     - +0.007 ns

The late end is again a capture zone and the two capture SRAMs fed from it
(``zone_capture_0``, 89 sinks, mean 2.556 ns; the SRAM pins at 2.545 and
2.549 ns), which the balance cannot speed up. The early end is the decoder
tree's early tail (2.134 ns against its mean of 2.304 ns). The three setup
misses at the probe are ``u_rx_fifo.sample_index[24:26]``, whose registers
moved with the core side of ``rx_fifo`` onto far ungated subtrees.

Core reset
==========

``scripts/reset_report.tcl`` on the tree database with the probe's
parasitics (slow corner)::

    reset                group     pins transition_ns  recovery_ns  removal_ns
    u_reset_core         search     138         0.135        6.222       1.290
    u_reset_core         capture    140         0.153        6.370       1.159
    u_reset_core         demod      708         0.275        5.723       1.582
    u_reset_core         decoder    162         0.165        6.008       1.447
    u_reset_core         ungated    585         0.154        5.928       1.529
    reset_report: PASS

The other resets are reported and not judged: ``u_reset_axi`` 0.694 ns, the
core reset of ``rx_fifo`` 0.758 ns and the raw ``rst_core_n`` into the
``rx_fifo`` input synchroniser 0.798 ns.

Open
====

The probe's insertion delay and skew are over the revision's 2.45 and
0.45 ns. The capture zones need a faster feed than two buffers and a
millimetre of wire below the gated buffer, and the setup misses of
``rx_fifo`` need a look at the far subtree that now clocks its core side.
Both are for the next development run, judged at the probe first.

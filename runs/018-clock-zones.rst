======================================================
018 Clock zones and single-buffer branches, then route
======================================================

Run 018 rebuilt the clock tree stage four times on run 017's placement, each
judged with ``make probe`` at global route, and then routed the last one. Run
017's tree missed the insertion delay (2.965 ns) and skew (0.732 ns) limits at
the probe, on capture registers whose tree buffer sat across the capture
column (run 017). The trials, each on 4 threads:

a. Zones (``flow/zones.tcl``): the registers of each gap between two SRAMs
   that is closed at the core's edge get a tree of their own, rooted at the
   mouth and fed by a buffer from the gate's output. The two lowest capture
   SRAM clock pins were then fed from a buffer of the other channel's tree,
   691 um away across two SRAMs (3.003 ns), and the gates arrived at 1.18 to
   1.20 ns.
b. ``flow/macro_clock.tcl`` feeds an SRAM pin from inside its zone, and each
   trunk branch loses its middle buffer. The gates arrived at 0.90 to 1.06 ns,
   but the branches were no longer of equal length, so the gate window grew
   to 160 ps, and the three loads on the single-strength gate took its delay
   from 0.22 to 0.43 ns (``u_gate_capture.u_cell/GCLK`` at 1.486 ns).
c. Shorter branches place their first buffer off the axis to keep equal
   lengths, and the zone feeds move below the region tree's first buffer once
   the tree is built, each zone balanced as a group of its own. The zones then
   set the balance target (2.580 ns placed), and the pad buffer that
   ``flow/balance.tcl`` put at the capture root delayed the zones below it
   again, to 2.950 ns at the probe.
d. The zone feeds move to the gated buffer's output, beside the builder's
   first buffer, and the zones count with their region in the balance.

.. list-table:: Probe of each trial, slow corner, global-route parasitics
   :header-rows: 1

   * - trial
     - insertion delay
     - ``clk_core`` skew
     - gate window
     - ``func`` setup
   * - run 017
     - 2.965 ns
     - 0.732 ns
     - 25 ps
     - -0.604 ns, 25 endpoints
   * - a
     - 3.003 ns
     - 0.627 ns
     - 23 ps
     - -0.753 ns, 23 endpoints
   * - b
     - 2.749 ns
     - 0.581 ns
     - 160 ps
     - -0.619 ns, 21 endpoints
   * - c
     - 2.950 ns
     - 0.665 ns
     - 66 ps
     - -0.290 ns, 5 endpoints
   * - d
     - 2.592 ns
     - 0.455 ns
     - 67 ps
     - -0.325 ns, 4 endpoints
   * - limit
     - 2.7 ns
     - 0.6 ns
     - 150 ps
     -

Trial d passed every clock figure at the probe (``clock_report: PASS``), with
``clk_rx`` at 1.509 to 1.584 ns and ``clk_axi`` at 2.448 to 2.508 ns. Its zones
hold 74 and 161 capture registers and 240 demodulation registers in the FFT
store's pocket, and the hold repair after the tree added 865 buffers. Trial d
is committed (40ae988) and was routed as run 018.

.. image:: 018-congestion.png

Route and sign-off
==================

Trial d was routed on 12 threads. Global routing ended with no overflow
(Metal2 60.3%, Metal3 53.5%, Metal4 16.2%, Metal5 11.8% of capacity), and
detailed routing took 2,083 s to 0 violations, with no antenna violation left
after one repair round. The flow's clock report on the extracted layout read
an insertion delay of 2.370 ns, ``clk_core`` skew 0.372 ns, ``clk_rx`` skew
0.070 ns, a gate window of 69 ps and ``clk_axi`` 0.206 ns off its half
period: every clock figure within its limit.

Sign-off ran on that database without ``drc`` and ``mutants``, from a checkout
of commit 5f1d17d outside the project's tree, so ``lock`` could not run there.
Routing took the placed and probed figures further: ``func`` setup went from
-0.325 ns (4 endpoints) at the probe to -0.104 ns after extraction.

.. list-table:: Sign-off of run 018 without ``drc`` and ``mutants``
   :header-rows: 1

   * - check
     - result
     - the tool's finding
   * - ``slack``
     - open
     - ``func`` setup -0.104 ns at the slow corner, 8 of 23,071 endpoints,
       -0.443 ns in all, on the decoder's add-compare-select metric paths;
       hold met at every corner
   * - ``electrical``
     - open
     - 27 pins over the slew limit (worst 3.458 ns against 2.507), and eight
       clock buffers ``clkbuf_2_0_0_*`` driving 16 against a fanout limit of 8
   * - ``crossings``
     - open
     - chain 7 ends on a ``u_rx_fifo.storage`` flip-flop (``clk_rx``), whose
       output ``scan_out[7]`` was timed against ``clk_core``
   * - ``grid``, ``ir``
     - fail, error
     - the zone trees' root buffers ``zone_*_1`` had no supply pins joined,
       since ``flow/zones.tcl`` marked them do not touch before the flow's
       ``global_connect``, which skips such cells
   * - ``clocks``
     - open
     - every clock figure passed; only the pending row for the clocks that
       run 016 had missed was left to remove
   * - ``design``, ``size``, ``structure``, ``bench``, ``equiv``,
       ``antenna``, ``coverage``, ``placement``, ``parasitics``,
       ``corners``, ``exceptions``, ``constrained``, ``sdc``, ``power``
     - pass
     -

``lvs``, ``routing``, ``gatesim``, ``levels``, ``goals`` and ``faults`` of
that run were not read before the machine that held it was replaced, and the
timing ECO started on it did not finish for the same reason. Commit 2dd6b2b
joins the supplies before any cell is marked do not touch and times
``scan_out[7]`` against ``clk_rx``; the ECO stage of ``make signoff`` is meant
to repair the setup and electrical misses. Run 019 is the clean-checkout run
of that commit.

.. image:: 018-routed.png

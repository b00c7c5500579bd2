==============================================================
035 Release 1.3 routed and extracted (development)
==============================================================

Run 035 finishes run 034's database. Run 034's clone moved from commit
9e57093 to 09b6d39, whose sources synthesise to the same netlist (its
``1_2_yosys.v`` is byte for byte the one that CI built at 3cb206a, which
holds the bench's two assertions), and its detailed routing started again
from run 034's global route with 8 threads (the flow's ``do-5_2_route``,
``do-5_3_fillcell``, ``do-5_route``, ``do-finish`` and ``do-gds`` stages).
The sign-off command then extracted the finished database (``signoff run
signoff/slss.toml -j 8 -D final=build/slss --only parasitics``, as ``make
layout-parasitics`` does), and the clock report and the reset report read
that extraction at the slow corner. A second call with ``--only
parasitics,slack,clocks,electrical`` gave the timing of the routed database
before the post-route round. The post-route round then ran on it (``make -o
layout-parasitics eco FLOW_CORES=8`` with the round's scripts as committed in
ccf27ee but for the supply-net rule, then ``flow/eco_route.sh`` again with
that rule), followed by ``make clock-wires``, the same sign-off checks on the
round's database, its clock report and its reset report. Nothing else of
``make signoff`` ran.

.. image:: 035-routed.png

Detailed routing
================

Detailed routing took 84 minutes beside two other jobs, 46 of them in its
first pass (20,213 violations after the first iteration, 4,969, 3,949, 47,
3 and then 0), and the rest in the antenna repair's second pass, which
ended with 0 violations.

Clock tree
==========

The clock report (``scripts/clock_report.tcl``) on the finished database
with the sign-off command's extraction, slow corner, 5% late derate. The
balance target at the tree stage was 2.410 ns, the mean of
``clk_demod_tree`` with global-route parasitics. Release 1.1's column is run
032's routed and extracted database, read by the same report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 035)
     - release 1.1 (run 032)
     - target
   * - ``clk_core`` insertion delay
     - 2.399 ns (``gate_enable_decoder``)
     - 2.476 ns
     - 2.45 ns
   * - ``clk_core`` skew
     - 0.386 ns
     - 0.542 ns
     - 0.45 ns
   * - earliest sink
     - 2.013 ns (``u_front_end``, ``clk_capture_tree``)
     - 1.935 ns (``zone_search_0``)
     -
   * - gate arrival window
     - 62 ps
     - 44 ps at the probe
     - 150 ps
   * - ``clk_rx`` skew
     - 0.075 ns
     - 0.187 ns at the probe
     - 0.5 ns
   * - clock nets over 8 loads
     - 0
     - 8 at the probe
     - 0
   * - ungated span
     - 1,548 um (``control``), 664 um at most for a far subtree
     - 3,069 um (one tree)
     -

Mean arrival by tree and zone (ns):

.. list-table::
   :header-rows: 1

   * - tree or zone
     - release 1.3 sinks
     - release 1.3 mean
     - release 1.1 mean
   * - ``clk_search_tree``
     - 2,873
     - 2.221
     - 2.251
   * - ``zone_search_0``
     - none
     -
     - 1.935
   * - ``clk_capture_tree``
     - 1,172
     - 2.144
     - 2.184
   * - ``zone_capture_0`` (1.1: ``zone_capture_1``)
     - 89
     - 2.171
     - 2.343
   * - ``zone_capture_1`` (1.1: ``zone_capture_2``)
     - 148
     - 2.127
     - 2.152
   * - ``clk_demod_tree``
     - 3,775
     - 2.265
     - 2.310
   * - ``zone_demod_2``
     - 25
     - 2.173
     -
   * - ``zone_demod_3``
     - 267
     - 2.153
     - 2.223
   * - ``clk_decoder_tree``
     - 1,992
     - 2.205
     - 2.281
   * - ungated ``control``
     - 578
     - 2.318
     - 2.365 (one tree of 872)
   * - ungated ``result``
     - 200
     - 2.250
     -
   * - ungated far subtrees
     - 97 in six
     - 2.242 to 2.399
     -
   * - capture SRAM clock pins
     - 4
     - 2.112 to 2.182
     - 2.275 to 2.464

Mean arrival by unit (ns): ``u_search`` 2.221, ``u_capture`` 2.163,
``u_front_end`` 2.139, ``u_demod`` 2.257, ``u_decoder`` 2.205,
``u_sequencer`` 2.312, ``u_result_out`` 2.250, ``u_rx_fifo`` 2.278, spare
flip-flops 2.221 (release 1.1: 2.250, 2.216, 2.182, 2.304, 2.281, 2.360,
2.379, 2.375 and 2.276).

The latest sink is the decoder's clock-gate enable flip-flop on the far
subtree ``far_3`` (one sink), and the earliest is a front-end register of
the capture tree. The probe of run 034 had read the capture zones about
0.17 ns later than this extraction, and with them an insertion delay of
2.590 ns and a skew of 0.456 ns: both targets are met on the routed
database, before the post-route round, which holds every clock net.

Core reset
==========

``scripts/reset_report.tcl`` on the finished database with the sign-off
extraction, slow corner::

    reset                group     pins transition_ns  recovery_ns  removal_ns
    u_reset_core         search     138         0.136        6.303       1.242
    u_reset_core         capture    140         0.144        6.396       1.247
    u_reset_core         demod      708         0.233        5.655       1.609
    u_reset_core         decoder    162         0.145        5.984       1.473
    u_reset_core         ungated    585         0.156        5.981       1.541
    reset_report: PASS

The resets outside the plan read ``u_reset_axi`` 0.768 ns, the raw
``rst_core_n`` into the ``rx_fifo`` input synchroniser 0.747 ns and the
core reset of ``rx_fifo`` 0.635 ns.

Timing before the post-route round
==================================

The sign-off command's slack, clock and electrical checks on the finished
database::

    PASS  clocks       16 of 16 items passed, 650 s
    FAIL  slack        41 of 42 items passed, 349 s
            fail setup/func/slow_1p08V_125C: -0.18315 ns (at least 0), ...; 16 of 23074 endpoints miss, by 1.212 ns in all
    FAIL  electrical   11 of 19 items passed, 346 s
    figures: period_ns=8.68 setup_slack_ns=-0.18315 hold_slack_ns=0.016307

The 16 setup misses are all add-compare-select registers of the decoder,
as in release 1.1 before its rounds. The ``rx_fifo`` path that missed by
0.439 ns at the probe has 1.07 ns of slack here. The electrical misses at
the slow corner are 27 pins: the two ends of 11 two-pin nets, whose wires run
round an SRAM (the four read are driven by ``sg13g2_o21ai_1`` and have 817
to 1,119 um of wire for a box about 480 um tall; slew up to 3.43 ns against
2.51), three address pins of capture SRAM 1 (1.05 ns against 0.60, and over
the limit at the typical and fast corners too) and two data pins of the
demodulator's store, and three outputs over 300 fF. These are the post-route
round's work.

Post-route round
================

The repair session held 2,285 clock nets and the 14,609 cells on them,
changed 148 nets and placed 73 cells (67 of them new). One register that
capacitance repair had sized up, ``u_demod.store_rd_data[15]``, sits on a
clock net and got its master back. Five passes of blockages moved the new
cells clear of every Metal1 and Metal2 wire (59, 34, 15, 4, 2 cells under
wires). Its own last figures against run 035's extraction were +0.036 ns of
setup and +0.054 ns of hold.

The routing session held 109,609 nets as 1,499,723 special shapes and routed
358 nets, the 148 changed ones and 210 neighbours (13 at resized or moved
cells, 197 at changed pins), in 9 to 11 minutes a round with 8 threads.

.. list-table::
   :header-rows: 1

   * - attempt and round
     - faults of the round after the splice
     - what the next round did
   * - first, round 1
     - 4
     - ``_001515_`` and ``VSS`` named for routing again
   * - first, rounds 2 and 3
     - 3 each, among them the same Metal2 spacing of ``net29064`` to
       ``VSS``
     - nothing more: ``VSS`` is a special net and is never routed again
   * - second, round 1
     - 4
     - the two faults at ``VSS`` blocked, 1 held net routed again
   * - second, round 2
     - 3, shorts of ``net29064`` with two other held nets
     - 3 held nets routed again
   * - second, round 3
     - 0
     -

The first attempt stopped with ``eco_route: FAIL: faults remain after round
3`` after 47 minutes in all. ``flow/splice_faults.py`` now blocks a fault at a
supply net as it blocks one at a clock net, and the second attempt ran
``flow/eco_route.sh`` on the same repair session's output: ``eco_route: round
3 is clean``, 24 faults of held nets alone listed (trunk and zone feed nets'
wide wires, as in the flow's own database), and no changed net over an
antenna ratio. Then::

    clock_wires: PASS: 2285 clock nets with 16898 pins, 31980 wire segments, 37788 vias and 292508 um of wire, the same in build/slss/results/6_final.odb and build/slss_eco/results/6_final.odb

On the round's database, extracted again by the sign-off command::

    PASS  clocks       16 of 16 items passed, 575 s
    FAIL  slack        41 of 42 items passed, 282 s
            fail setup/func/slow_1p08V_125C: -0.076412 ns (at least 0), u_decoder.u_trellis.g_acs[56].u_acs.metric[1]$_SDFFCE_PN0P_/Q to u_decoder.u_trellis.g_acs[60].u_acs.metric[7]$_SDFFCE_PN0P_/D; 2 of 23074 endpoints miss, by 0.08796 ns in all
    FAIL  electrical   17 of 19 items passed, 279 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_demod.store_rd_data[15]$_DFF_P_/Q 328.7 fF (at most 300)
    figures: period_ns=8.68 setup_slack_ns=-0.076412 hold_slack_ns=0.053927

The clock report reads the same figures as on the routed database: insertion
2.399 ns, skew 0.386 ns, gate window 62 ps, ``clk_rx`` skew 0.075 ns, no
clock net over 8 loads, and the core reset's transitions are 0.136 to
0.233 ns (``reset_report: PASS``). Every slew miss is gone, and two of the
three capacitance misses.

Open
====

- Setup: the repair ended at +0.036 ns against the routed database's
  extraction, short of its own 0.05 ns margin, and the new wiring of the
  changed nets and the moves off the wires took the same endpoint to
  -0.076 ns. The repair does not time again after the moves.
- Capacitance: the register on a clock net that the repair sized up and that
  then got its master back needs its load split by a buffer instead.
- The round converged in the third of its three rounds on this database and
  in the second on release 1.1's (doc/flow.rst, Timing ECO). A third attempt
  of ``flow/eco_route.sh`` on the same repair session's output, with 6
  threads, also routed again every held net within 2 um of an earlier fault
  (19 in round 2). It was clean in round 2 (``eco_route: round 2 is clean``,
  14 and 16 minutes of routing), and that rule is now part of the round.
  Neither that database's timing nor its clock wires were read.

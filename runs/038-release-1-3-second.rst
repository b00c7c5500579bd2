==============================================================
038 Release 1.3, second release run (stopped: clock targets)
==============================================================

Run 038 is `make signoff RUN=038 RECORD=--record` (8 flow threads, 8
sign-off jobs) in a clean clone of commit 77f9ec8 with an empty ``build/``,
started at 03:54 UTC. It is the first run of run 037's two mends: the
``clk_scan`` buffer and the post-route round's 0.25 ns setup margin. Both
worked: ``electrical`` passed 19 of 19 and ``slack`` 42 of 42. The
revision's own clock targets failed, so the run cannot sign off release 1.3.
It was stopped at 05:53 UTC, with the sign-off command still running its
later checks.

.. image:: 038-routed.png

Flow and round
==============

- The placement stage buffered ``clk_scan``::

    scan_clock: clk_scan buffered at (959.28, 1692.34) for 3 loads

- Detailed routing took 1,325 s and ended with 0 violations. The routed
  database was written at 04:55 UTC.
- The post-route round read the sign-off extraction of the routed database,
  repaired it, and then routed::

    worst slack max -0.27, tns max -1.27, worst slack min -0.04
    [INFO RSZ-0038] Inserted 30 buffers in 63 nets.
    slew_buffers: 23 nets buffered
    [INFO RSZ-0051] Resized 23 instances: 23 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 19 hold buffers.
    worst slack max 0.27, worst slack min 0.05      (the repair's estimate)
    eco: 198 nets changed, 126 routed nets cleared
    eco: 198 nets to route, 95 cells placed
    round 1: 1 design-rule fault of the round (26 of held nets alone)
    round 2: 0 of the round, clean
    clock_wires: PASS: 2313 clock nets with 17142 pins, 32405 wire segments,
      38443 vias and 298516 um of wire, the same in the routed and the
      round's database

- The round's database was written at 05:25 UTC. The sign-off run started
  beside the own checks after the command's extraction of it.

Sign-off command (stopped)
==========================

These checks ended before the stop, and each passed:

- ``lock``, ``design``, ``size``, ``structure``, ``equiv`` (6 of 6), ``placement`` and ``antenna``.
- ``bench`` (18 of 18), ``parasitics``, ``electrical`` (19 of 19), ``crossings`` (11 of 11) and ``slack`` (42 of 42).
- ``corners`` (12 of 12), ``grid`` (7 of 7), ``coverage``, ``exceptions``, ``clocks`` (16 of 16), ``constrained`` (19 of 19), ``sdc`` (25 of 25) and ``routing`` (6 of 6).

These checks did not end and count as not run: ``macros``, ``power``,
``lvs``, ``ir``, ``gatesim``, ``mutants``, ``rtl`` and ``drc``. The run wrote
no verdict.

Own checks
==========

::

  check_floorplan: 8 items pass, 0 fail, 0 not judged
  clock_report: clk_core, 11427 sinks, earliest u_front_end.u_taps.line_q[273]$_DFFE_PP_/CLK 1.929 ns,
    latest u_sequencer.u_search_cycles.count[8]$_DFFE_PN0P_/CLK 2.452 ns
  FIGURE clk_core_insertion_ns 2.452 2.450 FAIL
  FIGURE clk_core_skew_ns 0.523 0.450 FAIL
  FIGURE clk_rx_skew_ns 0.101 0.500 PASS
  FIGURE gate_window_ns 0.027 0.150 PASS
  FIGURE clock_net_max_loads 8.000 8.000 PASS
  FIGURE clk_axi_mean_offset_ns 0.238 0.600 PASS
  FIGURE reset_core_*_transition_ns 0.132 to 0.215, limit 0.500, PASS in each region
  FIGURE checked_enables_func 4 4 PASS
  FIGURE checked_enables_shift 4 4 PASS
  FIGURE idle_ratio_pct 10.15 15.00 PASS   (standard cells 99.937 mW full load, 10.147 mW idle)
  scan_shift: PASS: 8 chains, 11540 scan flip-flops, 3748 bits a chain

The stop cut short the scan shift's self-test, the netlist bench and the
hand-off views, so they count as not run.

The skew and insertion-delay misses
===================================

The sign-off command's ``clocks`` check judges the locked limits (2.7 ns and
0.6 ns) and passed. The revision's own targets are tighter: at most 0.45 ns
of skew and 2.45 ns of insertion delay, read by the project's clock report.
Run 038 missed both. Run 037, with the same trees, met them, with 0.442 ns
and 2.406 ns.

The tree stage pads every root up to the slowest large tree's mean, as
global-route parasitics estimate it. The estimate does not hold after routing. Each
root's mean reads earlier in the sign-off extraction, by an amount that
depends on the root and is nearly the same in both runs:

.. list-table:: Sign-off mean less the balance's estimate after padding (ns)
   :header-rows: 1

   * - root
     - run 037
     - run 038
   * - ``clk_capture_tree``
     - -0.237
     - -0.290
   * - ``clk_search_tree``
     - -0.179
     - -0.199
   * - ``clk_demod_tree``
     - -0.185
     - -0.164
   * - ``clk_decoder_tree``
     - -0.109
     - -0.123
   * - ``clock_ungated_control``
     - -0.094
     - -0.060
   * - capture zones and SRAM pins
     - -0.263 to -0.293
     - -0.258 to -0.285

In run 038 the target rose from 2.450 to 2.476 ns, and the control subtree
took a fifth padding buffer. It then read 2.423 ns at sign-off. The capture
tree took no buffer and read 2.109 ns, so the root means spread over
0.31 ns. Adding the trees' own spreads gives 0.523 ns: 0.18 ns below the
capture tree's mean and 0.03 ns above the control subtree's.

Mend. Before the balance, each root's estimate is corrected by its offset,
which is the mean of the two runs' values (``flow/balance_offsets.tcl``,
generated by ``scripts/balance_offsets.py`` from
``runs/037-clock-balance.rpt``, ``runs/037-clock-groups.tsv`` and their run
038 copies). No root's two values lie more than 0.064 ns apart.

Check on this run's placement. The mended tree stage ran on this run's
placement database in a scratch build (4 threads; the other stages were not
run):

- The target became 2.301 ns, the corrected mean of ``clk_demod_tree``.
- With the offsets added, the estimates after padding put every root's mean
  between 2.214 ns (``clk_decoder_tree``) and 2.309 ns. The decoder tree's
  mean is 87 ps short of the target, because its smallest padding buffer
  overshoots by more than 10 ps.
- Adding run 038's spreads to these means predicts about 2.04 to 2.37 ns at
  sign-off: a skew of about 0.33 ns and an insertion delay of about 2.37 ns.
  This prediction is not a measurement. Run 039 measures it.

The scratch build's balance report is ``runs/038-mended-tree-clock-balance.rpt``.

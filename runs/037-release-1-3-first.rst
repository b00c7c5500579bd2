==============================================================
037 Release 1.3, first release run (failed)
==============================================================

Run 037 is `make signoff RUN=037 RECORD=--record FLOW_CORES=8 CORES=8` in a
clean clone of commit ab509b0 with an empty ``build/``, started at 00:10 UTC.
It holds the D1 to D5 mends and run 036's post-route round. The flow reached
the routed database at 01:22 UTC (detailed routing 38 minutes: 19,930
violations after the first iteration, 0 after the fifth, 45 to 0 in the
antenna repair's pass), the post-route round ended at 02:04 UTC, and the
sign-off run started at 02:11 UTC with the own checks and views beside it.
The run fails on two items, so release 1.3 is not signed off and no
``make release`` ran.

.. image:: 037-routed.png

Failures
========

::

  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_scan
  FAIL  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.01724 ns (at least 0),
          u_decoder.u_trellis.g_acs[22].u_acs.metric[1]$_SDFFCE_PN0P_/Q to
          u_decoder.u_trellis.g_acs[11].u_acs.metric[13]$_SDFFCE_PN0P_/D;
          1 of 23499 endpoints miss, by 0.01724 ns in all

``clk_scan`` drives only the three root clock muxes, and no stage of the
flow buffers a clock port. In run 036's routed database a repair stage had
put a buffer on that net (``wire37760``, to shorten its wire), so the port met
a buffer; in this layout none was needed, and the port met the muxes. The fix is a buffer
beside the pin, made at the placement stage (``flow/scan_clock.tcl``).

The post-route round's repair estimated +0.15 ns against its 0.15 ns margin,
and the extraction after routing read -0.017 ns at one add-compare-select
register, a difference of 0.17 ns (0.13 ns in run 036). The path starts at a
metric register driving 8 loads at a 0.37 ns transition, which the round may
no longer size. The round's margin is now 0.25 ns.

Round
=====

::

  worst slack max -0.30, tns max -1.55, worst slack min -0.02   (routed, sign-off extraction)
  [INFO RSZ-0038] Inserted 35 buffers in 67 nets.
  slew_buffers: 27 nets buffered
  [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0032] Inserted 15 hold buffers.
  eco: 0 cells on clock nets given their masters back
  worst slack max 0.15, worst slack min 0.05                    (the repair's estimate)
  eco: 176 nets changed, 99 routed nets cleared
  round 1: 10 design-rule faults of the round; round 2: 3; round 3: 0, clean
  clock_wires: PASS: 2305 clock nets with 17133 pins, 32360 wire segments, 38178 vias
    and 295863 um of wire, the same in the routed and the sign-off database

Sign-off command
================

Every other check that had ended when this record was written passed:
``lock``, ``design``, ``size``, ``structure``, ``antenna``, ``equiv`` (6 of
6, with the revision bits), ``placement``, ``bench`` (18 of 18),
``parasitics``, ``grid``, ``corners``, ``crossings`` (11 of 11, with the
entries split by reset), ``coverage``, ``constrained``, ``exceptions``,
``clocks`` (16 of 16), ``sdc``, ``routing``, ``macros``, ``power``, ``lvs``
(13 of 13), ``ir``, ``gatesim`` (24 of 24), ``rtl`` (6 of 6) and ``mutants``
(2 of 2, with the four survivors of release 1.2 and bit 11 of the repeat
power). ``drc`` and the checks after it were still running when this record
was written, and the session ended before the run wrote its verdict. Its
``drc`` folder, read afterwards, holds the reports of all nine KLayout
deck runs, the last written at 03:41 UTC, and none holds a marker; the
check's own verdict, the later checks and the run's summary line never
reported, so ``drc`` counts as not run.

Own checks and views
====================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 036 (47a6697)
     - run 037
     - target
   * - ``clk_core`` insertion
     - 2.399 ns
     - 2.406 ns
     - 2.45 ns
   * - ``clk_core`` skew
     - 0.386 ns
     - 0.442 ns
     - 0.45 ns
   * - gate window
     - 62 ps
     - 46 ps
     - 150 ps
   * - ``clk_rx`` skew
     - 0.075 ns
     - 0.105 ns
     - 0.5 ns
   * - core reset transitions
     - 0.136 to 0.233 ns
     - 0.132 to 0.202 ns
     - 0.5 ns
   * - setup, ``func``, slow corner
     - +0.027 ns
     - -0.017 ns
     - no negative slack

Every own check passed: the floorplan (8 of 8; 101 spare groups, 1,414
spare cells, 1.24% of 113,858 placed), the clock report, the reset report,
the enable report (4 enables in ``func`` and 4 in ``shift``), the idle ratio
(10.12%: standard cells 10.126 mW idle against 100.009 mW at full load), the
reset-state check on the netlist, the scan shift through 8 chains of 11,540
flip-flops, and the netlist bench (``stream_break``, ``registers``,
``offset_high``, ``offset_low`` and ``crc_fail``). The clock-wire comparison
passed and failed, as it must, on the database without the trunk spine's
wiring. The views' LEF check and SDC checks passed.

The skew of 0.442 ns is within 8 ps of its target. Which sinks set it was not
read in this run.

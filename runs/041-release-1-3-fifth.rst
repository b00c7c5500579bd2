==========================================================
041 Release 1.3, fifth release run (stopped, then resumed)
==========================================================

Run 041 is `make signoff RUN=041 RECORD=--record` (8 flow threads, 12
sign-off jobs) in a clean clone of commit 1d1830b with an empty ``build/``,
started at 11:05 UTC. Its first post-route round stopped at 13:08 UTC with
routing faults left after its third routing round. The round's routing was
mended at commit bd3f307. The clone was brought to that commit, and the same
build went on at 13:14 UTC from the routed database and its extraction with
`make signoff RUN=041 FLOW_CORES=8 CORES=12 -o layout-parasitics`, without
``--record``.
A resumed build is not a release run (design review L1), so release 1.3 is
not signed off by it and no ``make release`` ran.

::

  SIGNOFF FAIL slss (not signed off): 27 passed; failed: slack, record;
    not applicable: lock, frozen, rebuilt, levels, faults

.. image:: 041-routed.png

Flow
====

- Synthesis 130 s, global placement 374 s, tree stage 506 s, global route
  490 s, detailed route 2,222 s (run 039: 1,239 s; the violations fell
  through nearly the same counts, 20,557 to 0 against 20,574 to 0), final
  report 321 s.
- The floorplan's starting utilization is 52.31% on the fixed die of 447
  rows; global placement ended at 58.78%.
- The placement and the tree stage equal run 040's and the scratch trial's
  (same ``3_place.odb`` and ``clock_balance.rpt``).
- The zones, numbered by place::

    zones: zone_search_1, 15 registers of search from (15.36 784.80) to (492.00 937.44), mouth at (442.00 861.12)
    zones: zone_capture_0, 78 registers of capture from (15.36 206.46) to (492.00 359.10), mouth at (442.00 282.78)
    zones: zone_capture_1, 139 registers of capture from (15.36 784.80) to (492.00 937.44), mouth at (442.00 861.12)
    zones: zone_demod_2, 280 registers of demod from (1744.32 152.09) to (2220.59 302.40), mouth at (1794.32 227.25)
    balance: clk_search_tree_zone_search_1 takes zone place 1's offset -0.268 ns
    balance: target 2.285 ns, the corrected mean of clk_demod_tree

  The balance report is ``runs/041-clock-balance.rpt``.
- Global route: no overflow (Metal2 62.53%, Metal3 54.99%). Its setup
  repair ended at -0.073 ns at one endpoint,
  ``u_rx_fifo.sample_index[2]``; the post-route rounds repair against the
  sign-off extraction.
- Detailed routing ended with 0 violations.

Post-route rounds
=================

The first round, on the routed database against the sign-off command's
extraction of it::

    worst slack max -0.08, worst slack min 0.02        (sign-off extraction)
    [INFO RSZ-0038] Inserted 33 buffers in 63 nets.
    slew_buffers: 25 nets buffered
    [INFO RSZ-0051] Resized 33 instances: 33 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 7 hold buffers.
    worst slack max 0.20, worst slack min 0.05          (the repair's estimate)
    eco: 238 nets to route, 98 cells placed

Its routing, as run at commit 1d1830b, routed all of its nets again in each
routing round, and each round left faults at new places on Metal2 in the
decoder's rows: 7, 1 and 6 faults of the round (shorts and spacing between a
changed net and a neighbour). The flow stopped::

    eco_route: FAIL: faults remain after round 3

At commit bd3f307 a routing round from the second on keeps the wiring of
the round before wherever no fault touched it, and routes again only the
nets at that round's faults with the held nets that they release (doc/flow.rst,
Timing ECO). Tried first in a scratch copy of this round's folder, a fourth
round of that kind kept 541 nets, routed 22 and was clean.

The resumed build repeated the first round's repair (the same counts and
slacks) and routed it:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - routing round
     - nets kept from the round before
     - nets routed
     - faults of the round
   * - 1
     - 0
     - 499
     - 7
   * - 2
     - 489
     - 47
     - 1
   * - 3
     - 535
     - 8
     - 5
   * - 4
     - 542
     - 17
     - 0

Round 3's five faults all named ``_017826_``, which round 2 had routed again
for its one fault, against three released neighbours; round 4 routed those
neighbours with it and was clean. Each later round took under 3 minutes.

The second round, on the first round's database against the sign-off
command's extraction of it::

    worst slack max 0.08, worst slack min 0.03          (sign-off extraction)
    [INFO RSZ-0038] Inserted 1 buffers in 15 nets.
    [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    worst slack max 0.18, worst slack min 0.05          (the repair's estimate)
    eco: 67 nets to route, 13 cells placed

Its routing rounds routed 100, 25 and 10 nets, keeping 97 and then 120,
with 6, 2 and 0 faults of the round.

Sign-off command
================

The sign-off command ran on the second round's database, beside the own
checks and the views. The clone had no locked limits beside it, so ``lock``
was not applicable and compared nothing; a release run's clone stands beside
them::

  FAIL  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.13919 ns, u_decoder.u_trellis.g_acs[41].u_acs.metric[1]
            to u_decoder.u_trellis.g_acs[20].u_acs.metric[11]; 4 of 23498 endpoints miss, by 0.4585 ns in all

Every other check that ended passed: ``design``, ``placement``, ``size``,
``structure``, ``antenna``, ``equiv`` (6 of 6), ``bench`` (18 of 18),
``grid`` (7 of 7), ``crossings`` (11 of 11), ``parasitics``, ``electrical``
(19 of 19), ``corners`` (12 of 12), ``coverage``, ``macros`` (19 of 19),
``clocks`` (16 of 16), ``exceptions``, ``constrained`` (19 of 19), ``sdc``
(25 of 25), ``routing`` (6 of 6), ``power``, ``lvs`` (13 of 13), ``ir``,
``mutants`` (2 of 2), ``rtl`` (6 of 6) and ``gatesim`` (24 of 24).
``drc`` passed 3 of 3 in 5,368 s, and ``goals`` 3 of 3 with the die at
3,846,247 um2, release 1.1's outline. ``record`` compared this run's
figures with ``runs/signoff.csv``, which still holds release 1.2's, since
the resumed build ran without ``--record``. It failed 2 of 21 items:
``power_mw`` 75.811 against 73.566 (within 1.47) and ``setup_slack_ns``.
The worst hold slack is +0.034 ns (``shift``, fast corner), and +0.055 ns in
``func``. Placed cells 114,006; the command's static IR drop 0.14%.

The second round's setup miss
=============================

The first round's database passed at its own extraction. The sign-off
command on it in a scratch folder (``-D final=build/slss_eco1 --only
parasitics,slack,electrical,clocks``, 3 jobs) passed ``slack`` 42 of 42 and
``electrical`` 19 of 19; the second round's repair read setup +0.08 ns and
hold +0.03 ns there.

The miss is a buffer that the second round added. Its repair counted one
fanout violation: the net ``net39054``, driven by the first round's
``fanout39054`` (sg13g2_buf_4), has 8 loads and the antenna diode
``ANTENNA_115``, 9 input pins against the library's fanout limit of 8
(``default_max_fanout``; the diode's pin gives no ``fanout_load``, so the
library's default of 1 counts). The sign-off command counts a diode as
capacitance, not as fanout, and passed that net. The repair split it with
``fanout39119`` (sg13g2_buf_4), which in the sign-off extraction drives
162 fF in 0.386 ns on each of the four missing paths. The repair's setup
estimate after it was +0.18 ns; the sign-off command read -0.139 ns.

Mends were tried in scratch builds of the second round, and none is in the
flow:

- The round disconnected the diodes of nets over 8 input pins during its
  slew, capacitance, fanout and setup repair, and connected them again
  before the hold repair. The repair then found no fanout violation (7 slew
  and 7 capacitance violations with its margins, as before). In an OpenROAD
  session the net's extracted wire capacitance (160 fF) and the slack at its
  loads stayed as read after the disconnection. The setup repair stopped
  with signal 11 in its first pin-swap move (``rsz::SwapPinsMove::swapPins``,
  ``odb::dbITerm::disconnect``, ``grt::GlobalRouter::addDirtyNet``).
- The same, with the diodes connected again before the setup repair:
  the same stop.
- No disconnection: a net that only its diodes take over the limit was
  marked do not touch while ``repair_design`` ran. The repair left it
  alone, and the setup repair stopped the same way. The stop therefore
  does not come from the disconnection. It comes with the first pin swap on
  the path that the fanout buffer no longer changes.
- The same hold, with the setup repair's pin swaps turned off
  (``-skip_pin_swap``): the setup repair stopped with signal 11 in its first
  rebuffering move instead (``rsz::Rebuffer::rebufferPin``,
  ``grt::GlobalRouter::getPinGridPositions``).

Each stop came in the first move at the worst endpoint, whose path runs
through ``net39054``, a net that the first round made. The fanout buffer of
the unmended round had changed that net before the setup repair reached it.
Both stacks end in the global router's data for a net, so the second
round's session could not take a setup move on that net of the first round.
Why its global-route data is missing was not traced. That stop is open, and
so is the fanout count of diodes.

Own checks and views
====================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 039
     - run 041
     - target
   * - ``clk_core`` insertion
     - 2.376 ns
     - 2.394 ns
     - 2.45 ns
   * - ``clk_core`` skew
     - 0.318 ns
     - 0.342 ns
     - 0.45 ns
   * - gate window
     - 26 ps
     - 58 ps
     - 150 ps
   * - ``clk_rx`` skew
     - 0.104 ns
     - 0.219 ns
     - 0.5 ns
   * - ``clk_axi`` mean offset
     - 0.307 ns
     - 0.217 ns
     - 0.6 ns
   * - core reset transitions
     - 0.129 to 0.214 ns
     - 0.138 to 0.153 ns
     - 0.5 ns
   * - idle ratio
     - 10.14%
     - 9.68%
     - 15%

In run 041 the earliest ``clk_core`` sink is
``u_decoder.u_trellis.g_acs[60].u_acs.metric[7]`` at 2.052 ns and the latest
``u_front_end.u_mac.accumulator_q[23]`` at 2.394 ns. The sign-off mean of
``clk_demod_tree``, the tree that set the balance target, is 2.268 ns. The
tree rows of the clock report are ``runs/041-clock-groups.tsv``.

Each root's offset in this run (its sign-off mean less its estimate after
padding) lies within 0.064 ns of the table's value, except
``clock_ungated_far_3``: it held 1 sink against 10 in runs 037 to 039,
and its offset was -0.065 ns against the table's -0.169 ns. The search zone
took zone place 1's -0.268 ns and read -0.204 ns.

Every own check passed:

- The floorplan, 8 of 8: utilization 52.33% at the floorplan and 66.11% as
  placed; 1,456 spare cells in 104 groups (1.28% of 114,006 placed).
- The clock report. No clock net is over 8 loads (2,457 clock nets).
- The reset report, the enable report (4 enables in ``func`` and 4 in
  ``shift``) and the reset-state check on the netlist.
- The idle ratio: standard cells 102.892 mW at full load and 9.956 mW idle.
- The scan shift through 8 chains of 11,540 flip-flops, and its self-test.
- The netlist bench: ``stream_break``, ``registers``, ``offset_high``,
  ``offset_low`` and ``crc_fail``.

``make clock-wires`` passed on 2,462 clock nets, and it failed as it must on
the database without the trunk spine's wiring. The views' LEF check passed,
and so did the SDC checks of both modes at both corners.

===========================================
042 Release 1.3, sixth release run (passed)
===========================================

Run 042 is `make signoff RUN=042 RECORD=--record FLOW_CORES=8 CORES=12` in a
clean clone of commit 230d089 with an empty ``build/``, beside the locked
limits, started at 16:08 UTC and ended at 19:23 UTC (3 h 15 min), without a
stop. ``make release`` then ran in the same clone (below). It is release
1.3's release run::

  SIGNOFF PASS slss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the run's 19 figures to ``runs/signoff.csv`` (``--record``)
and compared nothing, as a recording run does.

.. image:: 042-routed.png

Flow
====

- Synthesis 116 s, global placement 305 s, tree stage 436 s, global route
  384 s, detailed route 2,015 s, final report 266 s.
- The floorplan's starting utilization is 52.31% on the fixed die of 447
  rows (2,236.32 x 1,719.90 um).
- Placement, zones and the tree stage's balance equal run 041's: the same
  ``3_place.odb``, byte for byte, and the same ``clock_balance.rpt``
  (``runs/041-clock-balance.rpt``). The zones, numbered by place::

    zones: zone_search_1, 15 registers of search from (15.36 784.80) to (492.00 937.44), mouth at (442.00 861.12)
    zones: zone_capture_0, 78 registers of capture from (15.36 206.46) to (492.00 359.10), mouth at (442.00 282.78)
    zones: zone_capture_1, 139 registers of capture from (15.36 784.80) to (492.00 937.44), mouth at (442.00 861.12)
    zones: zone_demod_2, 280 registers of demod from (1744.32 152.09) to (2220.59 302.40), mouth at (1794.32 227.25)
    balance: target 2.285 ns, the corrected mean of clk_demod_tree

- Global route: no overflow (Metal2 62.53%, Metal3 54.99%).
- Detailed routing ended with 0 violations.

Post-route rounds
=================

The first round, on the routed database against the sign-off command's
extraction of it::

    eco: input setup -0.078 ns, hold 0.015 ns, 21 slew and 0 capacitance misses, 0 nets over the fanout limit without diodes, 0 nets with routing violations
    [INFO RSZ-0038] Inserted 33 buffers in 63 nets.
    slew_buffers: 25 nets buffered
    [INFO RSZ-0051] Resized 33 instances: 33 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 7 hold buffers.
    worst slack max 0.20, worst slack min 0.05          (the repair's estimate)
    eco: 238 nets to route, 98 cells placed

Its routing rounds, each from the second on routing again only the nets at
the faults of the round before:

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

These are the counts of run 041's resumed build. The 17 faults of held nets
alone in each check are the spacing of the trunk's and zone feeds' wide
wires on Metal2, which the design-rule decks pass (``drc`` below).

The second round, on the first round's database against the sign-off
command's extraction of it, found every target met and changed nothing
(commit 230d089)::

    eco: input setup 0.078 ns, hold 0.028 ns, 0 slew and 0 capacitance misses, 0 nets over the fanout limit without diodes, 0 nets with routing violations
    eco: the input meets every target; the round changes nothing
    eco_route: the round changed nothing: the input meets every target at its sign-off extraction

So the sign-off database ``build/slss_eco`` holds the first round's layout.

Sign-off command
================

Every check passed, in 5,206 s for ``drc`` and under 1,500 s for every other:
``lock`` (2 of 2), ``design`` (14 of 14), ``placement``, ``structure``,
``size``, ``antenna``, ``bench`` (18 of 18), ``equiv`` (6 of 6),
``crossings`` (11 of 11), ``grid`` (7 of 7), ``coverage``, ``parasitics``,
``electrical`` (19 of 19), ``slack`` (42 of 42), ``corners`` (12 of 12),
``exceptions``, ``constrained`` (19 of 19), ``clocks`` (16 of 16), ``sdc``
(25 of 25), ``macros`` (19 of 19), ``lvs`` (13 of 13), ``routing`` (6 of 6),
``power``, ``mutants`` (2 of 2), ``rtl`` (6 of 6), ``ir`` (2 of 2),
``gatesim`` (24 of 24), ``drc`` (3 of 3) and ``goals`` (3 of 3).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 042
     - release 1.2 (run 031)
   * - setup slack, ``func``, slow corner
     - +0.078 ns
     - +0.058 ns
   * - hold slack, worst (``shift``, fast corner)
     - +0.028 ns
     - +0.052 ns (fast corner)
   * - power (the bench's workload)
     - 75.811 mW
     - 73.570 mW
   * - static IR drop
     - 0.14%
     - 0.13%
   * - synthesized logic cells (size check)
     - 87,423
     - 85,811
   * - wire length
     - 4,726,999 um
     - 4,656,300 um
   * - die area
     - 3,846,247 um2
     - 3,846,247 um2
   * - lines, branches covered
     - 98.91%, 97.84%
     - 98.75%, 97.94%
   * - mutants caught (all, control)
     - 96.7%, 85% (29 of 30, 17 of 20)
     - 93.3%, 85%
   * - result latency (bench)
     - 6,273 cycles
     - 6,272 cycles
   * - search throughput (bench)
     - 59.984 cycles a sample
     - 59.984

The surviving mutants are the four that doc/verification.rst lists. Notes of
the command that bound what it judged: ``lvs`` and ``drc`` treat the four SRAM
masters as black boxes, ``drc`` does not check density, ``power`` comes from
a run without cell delays (no glitch power), ``ir`` is static with ideal
supplies at the TopMetal2 pins, and ``equiv`` and ``rtl`` compare with
``scan_en`` and ``test_mode`` at 0.

Own checks and views
====================

Every own check passed on the sign-off database with the sign-off command's
slow-corner extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - run 042
     - target
   * - ``clk_core`` insertion
     - 2.394 ns
     - 2.45 ns
   * - ``clk_core`` skew
     - 0.342 ns
     - 0.45 ns
   * - gate window
     - 58 ps
     - 150 ps
   * - ``clk_rx`` skew
     - 0.219 ns
     - 0.5 ns
   * - ``clk_axi`` mean offset
     - 0.217 ns
     - 0.6 ns
   * - core reset transitions
     - 0.138 to 0.153 ns
     - 0.5 ns
   * - idle ratio
     - 9.68%
     - 15%

- The clock report: earliest ``clk_core`` sink
  ``u_decoder.u_trellis.g_acs[60].u_acs.metric[7]`` at 2.052 ns, latest
  ``u_front_end.u_mac.accumulator_q[23]`` at 2.394 ns; the sign-off mean of
  ``clk_demod_tree``, which set the balance target, is 2.268 ns. No clock
  net is over 8 loads (2,457 clock nets). The rows are
  ``runs/042-clock-groups.tsv``.
- The floorplan, 8 of 8: utilization 52.33% at the floorplan and 66.11% as
  placed; 1,456 spare cells in 104 groups (1.28% of 114,001 placed), 520
  ties, farthest row point 144.0 um.
- The enable report: 4 enables in ``func`` (``GATE`` setup slack 5.420 to
  5.913 ns) and 4 in ``shift`` (``SCE`` 18.659 to 19.187 ns).
- The idle ratio: standard cells 102.891 mW at full load (1,350,318 to
  1,401,208 ns of the workload) and 9.956 mW idle (1,455,936 to
  1,560,096 ns).
- The reset-state check on the netlist, the scan shift through 8 chains of
  11,540 flip-flops (and its self-test on three bad inputs) and the netlist
  bench (``stream_break``, ``registers``, ``offset_high``, ``offset_low``,
  ``crc_fail``).
- ``make clock-wires`` passed on 2,462 clock nets (17,514 pins, 297,530 um of
  wire the same in the routed and the sign-off database), and failed as it
  must on the database without the trunk spine's wiring.
- The views' LEF check (86 inputs with a gate area, the keep-out free on
  Metal1 to Metal4) and the SDC checks of both modes at both corners
  (432 and 384 port slacks within 0.5 ps of the original constraints).

Scratch trials of the second round
==================================

Beside the run, three scratch builds on run 041's build folders, none of
them part of the flow:

- The second round at commit 230d089 on run 041's first-round database and
  its extraction read setup +0.078 ns and hold +0.028 ns and wrote the
  database unchanged, as run 042's second round then did.
- The second round with the setup repair forced (the check that skips it
  turned off) and the antenna diodes of nets over 8 input pins disconnected
  for the repair, after every guide of the database was destroyed: the
  setup repair stopped with signal 11 in its first move
  (``rsz::SwapPinsMove::swapPins``, ``odb::dbITerm::disconnect``,
  ``grt::GlobalRouter::addDirtyNet``).
- The first round's routing run again with the routing session's global
  routes written onto every spliced net (5,791 boxes on 559 nets; 111,704
  of 111,728 nets then had one, as in the flow's routed database), then the
  same forced second round on that database: the same stop.

So the missing global routes of the first round's nets are not the cause of
that stop, and the change that carried them was not kept. A second round
that must repair stays open (README, Closed and open).

Release run
===========

``make release`` ran in the same clone for about 25 minutes, on the same
database, after ``scripts/release_ready.py`` had found the run's 19 figures
in ``runs/signoff.csv``::

  SIGNOFF PASS slss: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed 21 of 21 items against this run's own figures, and every
other check passed again, ``drc`` 3 of 3 in 1,219 s among them.

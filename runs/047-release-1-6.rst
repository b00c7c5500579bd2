=====================================
047 Release 1.6, release run (passed)
=====================================

Run 047 is ``make signoff FLOW_CORES=12 CORES=12 RUN=047 RECORD=--record``
in a clean clone of commit c993616 with an empty ``build/``, beside the
locked limits. It started at 22:50 UTC on 27 December and ended at 02:21
UTC on 28 December (3 h 31 min), without a stop. The target ran in the
background, and its exit status was not kept. Its output holds no make
error and no line with ``FAIL``, either of which a failing target prints.
It is release 1.6's release run::

  SIGNOFF PASS slss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the run's 19 figures to ``runs/signoff.csv``
(``--record``) and compared nothing, as a recording run does.

The picture ``047-routed.png`` is drawn from the sign-off GDS
(``build/slss_eco/results/6_final.gds``) by ``scripts/layout_picture.py``.

.. image:: 047-routed.png

Flow
====

- Synthesis 121 s, global placement 335 s, tree stage 467 s, global route
  312 s, detailed route 1,703 s, final report 298 s.
- The placed, tree, routed and final databases are byte for byte run
  046's, which was made with the same thread count from the same sources
  (commit bc31cb1, and 332fb7a from the tree stage on; SHA-256 in
  runs/046-release-1-6-trial.rst):

  - ``build/slss/results/3_place.odb``:
    ``7a417b23e1c459e7d2d836566946fe35c7f76759c42aa4c8b582e29387eb2e16``
  - ``build/slss/results/4_cts.odb``:
    ``4f69a318340a2bc5e672f2b75675a2831288035ae8502ad8fb67c79cc15a0484``
  - ``build/slss/results/5_route.odb``:
    ``0ad45445fe1a27178433b9ab0d313ee920818123a88b87a3b39790061b3e3b15``
  - ``build/slss/results/6_final.odb``:
    ``fd8361f2808a3e7cbc6ad534d65765c179dd030859f0e6e91f44391f7859f5fa``

- The tree stage's balance::

    balance: clock_ungated_far_5 takes the far roots' offset -0.128 ns
    balance: clk_search_tree_zone_search_1 takes zone place 1's offset -0.268 ns
    balance: target 2.190 ns, the corrected mean of clk_demod_tree
    rx_balance: clk_core mean 2.349 ns, clk_rx mean 1.438 ns after 5 buffers, target 1.449 ns

- Global route: no overflow (Metal2 61.75%, Metal3 55.51%).
- Detailed routing ended with 0 violations.

Post-route rounds
=================

The first round, on the routed database against the sign-off command's
extraction of it::

  eco: input setup -0.115 ns, hold 0.006 ns, 32 slew and 4 capacitance misses, 0 nets over the fanout limit without diodes, 0 nets with routing violations
  eco: 191 nets to route, 91 cells placed

Its repair inserted 41 buffers in 80 nets, buffered 29 nets for slew,
resized 15 cells and added 6 hold buffers.
Its estimate after repair was setup +0.25 ns and hold +0.05 ns. Its
routing rounds, each from the second on routing again only the nets at the
faults of the round before:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - routing round
     - nets kept from the round before
     - nets routed
     - faults of the round
   * - 1
     - 0
     - 405
     - 7
   * - 2
     - 402
     - 21
     - 2
   * - 3
     - 421
     - 14
     - 3
   * - 4
     - 432
     - 21
     - 0

These are run 046's counts. The faults of the rounds were Metal2 and Metal3
shorts between two signal nets, 9 of the 12 logged around x 1,900 to
1,990 um and y 1,028 to 1,114 um. The 26 faults of held nets alone in each check are the spacing of the
trunk's and feeds' wide wires on Metal2, which the design-rule decks pass
(``drc`` below).

The second round, on the first round's database against the sign-off
command's extraction of it, found every target met and changed nothing::

  eco: input setup 0.054 ns, hold 0.033 ns, 0 slew and 0 capacitance misses, 0 nets over the fanout limit without diodes, 0 nets with routing violations
  eco: the input meets every target; the round changes nothing

So the sign-off database ``build/slss_eco`` holds the first round's
layout. SHA-256 of ``build/slss_eco/results/6_final.odb``, equal to the first
round's: ``47bb995e40b799f7c03a37a8f79bce66d6569046149a55fa0b6c4b7dc06932d9``.

Sign-off command
================

Every check passed: ``lock`` (2 of 2), ``design`` (14 of 14), ``size`` (2
of 2), ``placement`` (3 of 3), ``structure`` (7 of 7), ``antenna``,
``bench`` (18 of 18, with ``test=store_resume``), ``equiv`` (6 of 6),
``grid`` (7 of 7), ``coverage`` (3 of 3), ``crossings`` (11 of 11),
``electrical`` (19 of 19), ``parasitics`` (3 of 3), ``slack`` (42 of 42),
``corners`` (12 of 12), ``macros`` (19 of 19), ``exceptions`` (3 of 3),
``constrained`` (19 of 19), ``clocks`` (16 of 16), ``sdc`` (25 of 25),
``routing`` (6 of 6), ``power`` (6 of 6), ``lvs`` (13 of 13), ``ir`` (2 of
2), ``mutants`` (2 of 2), ``gatesim`` (24 of 24), ``rtl`` (6 of 6),
``drc`` (3 of 3, 6,396 s) and ``goals`` (3 of 3). The command's notes are those of runs 042 and 043: SRAMs as
black boxes in ``lvs`` and ``drc``, no density check, no glitch power,
static IR drop with ideal supplies, ``equiv`` and ``rtl`` with ``scan_en``
and ``test_mode`` at 0. ``bench`` notes that its runs took 42 s in all,
over the 40 s above which ``gatesim`` and ``mutants`` run slowly.

The sign-off timing reports read worst setup slack +0.054 ns (``func``,
slow corner) and worst hold slack +0.033 ns (fast corner, both modes).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 047
     - release 1.3 (run 042)
   * - setup slack, ``func``, slow corner
     - +0.054 ns
     - +0.078 ns
   * - hold slack, worst (fast corner)
     - +0.033 ns
     - +0.028 ns
   * - power (the bench's workload)
     - 76.000 mW
     - 75.811 mW
   * - static IR drop, VDD / VSS
     - 0.16% / 0.12%
     - 0.14% / 0.12%
   * - synthesized logic cells (size check)
     - 87,899
     - 87,423
   * - wire length
     - 4,721,032 um
     - 4,726,999 um
   * - die area
     - 3,846,247 um2
     - 3,846,247 um2
   * - lines, branches covered
     - 99.16%, 98.12%
     - 98.91%, 97.84%
   * - mutants caught (all, control)
     - 96.7%, 85% (29 of 30, 17 of 20)
     - 96.7%, 85% (29 of 30, 17 of 20)
   * - result latency (bench)
     - 6,273 cycles
     - 6,273 cycles
   * - search throughput (bench)
     - 59.984 cycles a sample
     - 59.984 cycles a sample

The four surviving mutants are those that doc/verification.rst lists.

Own checks and views
====================

Every own check passed on the sign-off database with the sign-off
command's slow-corner extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - run 047
     - target
   * - ``clk_core`` insertion
     - 2.363 ns
     - 2.45 ns
   * - ``clk_core`` skew
     - 0.348 ns
     - 0.45 ns
   * - gate window
     - 41 ps
     - 150 ps
   * - ``clk_rx`` skew
     - 0.014 ns
     - 0.5 ns
   * - ``clk_axi`` mean offset
     - 0.162 ns
     - 0.6 ns
   * - core reset transitions
     - 0.150 to 0.163 ns
     - 0.5 ns
   * - idle ratio
     - 9.78%
     - 15%

- The clock report: earliest ``clk_core`` sink
  ``u_decoder.u_trellis.g_acs[44].u_acs.metric[5]`` at 2.016 ns, latest
  ``u_capture.pin_data[1][31]`` at 2.363 ns; the sign-off mean of
  ``clk_demod_tree``, whose estimate set the balance target of 2.190 ns,
  is 2.274 ns. ``clock_ungated_far_5`` (51 sinks) has a mean of 2.185 ns.
  No clock net is over 8 loads (2,455 clock nets in the report).
- The floorplan, 8 of 8: utilization 52.41% at the floorplan and 66.27% as
  placed; 1,456 spare cells in 104 groups (1.27% of 114,628 placed), 520
  ties, farthest row point 144.0 um.
- The enable report: 4 enables in ``func`` (``GATE`` setup slack 5.554 to
  6.087 ns) and 4 in ``shift`` (``SCE`` 18.999 to 19.586 ns).
- The idle ratio: standard cells 103.213 mW at full load (1,350,318 to
  1,401,208 ns of the workload) and 10.094 mW idle (1,455,936 to
  1,560,096 ns).
- The reset-state check on the netlist, the scan shift through 8 chains of
  11,540 flip-flops (and its self-test on its bad inputs) and the netlist
  bench (``stream_break``, ``registers``, ``offset_high``, ``offset_low``,
  ``crc_fail``).
- ``make clock-wires`` passed on 2,460 clock nets (17,505 pins, 300,134 um
  of wire the same in the routed and the sign-off database), and failed as
  it must on the database without the trunk spine's wiring.
- The views' LEF check (86 inputs with a gate area, the keep-out free on
  Metal1 to Metal4) and the SDC checks of both modes at both corners (432
  and 384 port slacks within 0.5 ps of the original constraints).
  ``scripts/handoff_doc.py`` wrote the tables of doc/integration.rst from
  these views.

Release run
===========

``make release CORES=12`` ran in the same clone from 02:23 to 03:00 UTC on
28 December, on the same database, after ``scripts/release_ready.py`` had
found the run's 19 figures in ``runs/signoff.csv``. It exited with 0::

  SIGNOFF PASS slss: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed 21 of 21 items against this run's own figures, and every
other check passed again, ``drc`` 3 of 3 in 1,818 s among them. Its
``drc`` notes that the kit's extra rules were not run in a release of over
10,000 cells. The full run's ``drc`` above ran them.

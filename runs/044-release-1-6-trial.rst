=================================================================
044 Release 1.6, release run (stopped) and its continuation
=================================================================

Run 044 was started as release 1.6's release run: ``make signoff
FLOW_CORES=8 CORES=12 RUN=044 RECORD=--record`` in a clean clone of commit
4d17e9d with an empty ``build/``, beside the locked limits, at 03:13 UTC on
27 December. Commit 4d17e9d holds the design change of release 1.6 (the
sequencer drops a confirmation whose primary windows the store does not
hold, and ``ID`` 0x534C_0305) without the bench's ``test=store_resume``, which
came in commit 5b927df.

The run stopped at 06:04 UTC in the first post-route round, in its fourth
routing round::

  splice_faults: 0 design-rule faults of the round, 25 of held nets alone, 1 changed nets over an antenna ratio
  held_route: FAIL: round 4 has no net to route
  eco_route: FAIL: routing, round 4

A changed net over an antenna ratio (``net39435``) failed its routing round,
but ``flow/splice_faults.py`` did not name it among the nets that the next
round routes again. The net stayed over its ratio through rounds 1 to 3, and
round 4 had nothing to route. Commit 551c20a passes such a net on to the
next round.

The same clone was then brought to commit 551c20a (which adds the bench
test, the documents and that flow change, while ``rtl/``, ``constraints/`` and
``flow/config.mk`` are as at 4d17e9d) and the build went on from the routed
database at 06:08 UTC with ``make signoff FLOW_CORES=8 CORES=12 RUN=044
RECORD=--record -o synth -o floorplan -o place -o cts -o route -o layout -o
layout-parasitics``. That does not make a release run: the database was
built at 4d17e9d and the rounds at 551c20a.

.. image:: 044-routed.png

The picture is drawn from the second round's GDS by
``scripts/layout_picture.py``.

Flow
====

Synthesis, floorplan, placement and the tree stage took 27 minutes, global
route 15 and detailed routing 82 (``make ci`` ran beside it for 15 of them).
Global route ended with no overflow, and detailed routing with 0
violations.

The tree stage's balance took ``clk_search_tree`` as its target (2.281 ns
corrected mean), where run 042 took ``clk_demod_tree`` (2.285 ns). Its
zones differ from run 042's: ``clk_demod_tree_zone_demod_0`` is a root of
its own (27 sinks) and ``clk_search_tree_zone_search_1`` is gone.

Post-route rounds
=================

The first round read the sign-off command's extraction of the routed
database, repaired 178 setup endpoints by estimate (40 resizes, 16 pin
swaps, the slew and capacitance buffers) and routed 292 nets::

  eco: input setup -0.398 ns, hold 0.032 ns, 28 slew and 4 capacitance misses, 0 nets over the fanout limit without diodes, 0 nets with routing violations
  eco: 292 nets to route, 119 cells placed

With commit 551c20a its routing was clean in 3 routing rounds. Round 2
routed the antenna net again with 11 others, and its check found no changed
net over an antenna ratio. The stopped attempt had kept that net's wiring
in round 2 and left it over its ratio.

The round's estimate after repair was +0.244 ns. Its extraction read
-0.111 ns. The worst path was the ``max_delay`` path from ``scan_en`` to the
scan-enable pins of the receive FIFO's registers (``clk_rx``), through two
fanout buffers that the round had added on that net. The second round
resized 7 cells on those paths and 3 more, with 2 pin swaps, and routed 30
nets, clean in 3 routing rounds::

  eco: input setup -0.111 ns, hold 0.055 ns, 0 slew and 0 capacitance misses, 0 nets over the fanout limit without diodes, 0 nets with routing violations
  eco: 30 nets to route, 13 cells placed

The sign-off command's timing reports of the second round's database read
worst setup slack +0.224 ns (``func``, slow corner) and worst hold slack
+0.055 ns (fast corner, both modes).

SHA-256 of the databases, for the release run to compare:

- ``build/slss/results/3_place.odb``:
  ``11ee3ae7cdb86540dd684f85e47bcc5b51d819790559c7fbc09966a7b8ab4039``
- ``build/slss_eco/results/6_final.odb``:
  ``07117500371f8b871a0ef53535bf4e87f952f736e8de48b2015ad62b2c95d127``

Sign-off command
================

The sign-off command's run on the second round's database started at
07:23 UTC. By 08:40 UTC these checks had passed: ``lock`` (2 of 2),
``design`` (14 of 14), ``size``, ``structure``, ``antenna``, ``placement``,
``bench`` (18 of 18, with runs of 46 s in all, over the 40 s above which
the command notes that gatesim and mutants run slowly), ``equiv`` (6 of 6),
``crossings`` (11 of 11), ``coverage``, ``grid`` (7 of 7), ``parasitics``,
``electrical`` (19 of 19), ``slack`` (42 of 42), ``corners`` (12 of 12),
``exceptions``, ``constrained`` (19 of 19), ``clocks`` (16 of 16), ``sdc``
(25 of 25), ``macros`` (19 of 19), ``routing`` (6 of 6), ``power`` (6 of
6), ``ir`` (2 of 2), ``mutants`` (2 of 2), ``lvs`` (13 of 13), ``gatesim``
(24 of 24) and ``rtl`` (6 of 6).

The mutation run caught 29 of 30 drawn mutants and 17 of 20 in the control
logic (``mutants.csv`` of the run). The four survivors are those that
doc/verification.rst lists. No mutant was drawn in the new comparison of the
sequencer.

``drc`` and ``goals`` had not reported when the session that ran the build
ended, and that ended the run. The run therefore gave no verdict, and its
figures were not written to ``runs/signoff.csv``.

In the next session, ``signoff run signoff/slss.toml --only drc --out
/var/cache/slss/r044-drc`` ran on the same build (the second round's
database, unchanged, SHA-256 as above) from 09:37 to 11:55 UTC on 27
December, beside run 045's routing::

  PASS  drc          3 of 3 items passed, 8276 s
  SIGNOFF PARTIAL slss (not signed off): 1 passed; not run: ...

Its notes were those of run 043: the SRAMs as black boxes, and density not
checked. ``goals`` was not run.

Own checks
==========

The own checks ran beside the sign-off command on its extraction of the
second round's database. These passed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 044
     - run 042 (release 1.3)
   * - ``clk_core`` insertion
     - 2.413 ns
     - 2.394 ns
   * - ``clk_core`` skew
     - 0.334 ns
     - 0.342 ns
   * - ``clk_rx`` skew
     - 0.017 ns
     - 0.219 ns
   * - gate arrival window
     - 43 ps
     - 58 ps
   * - ``clk_axi`` mean offset
     - 0.175 ns
     - 0.217 ns
   * - core reset transitions
     - 0.139 to 0.164 ns
     - 0.138 to 0.153 ns
   * - idle power ratio
     - 9.73%
     - 9.68%
   * - placed cells, spare share
     - 114,833, 1.27%
     - 114,001, 1.28%

The floorplan check passed 8 of 8 items. The gate enables (4 and 4), the
reset-state check on the netlist and the scan shift through 8 chains of
11,540 flip-flops, with its self-test, passed. ``make clock-wires`` passed
on 2,434 clock nets (297,996 um of wire), and its bad case failed as it
must. The directed bench runs on the final netlist
(``stream_break``, ``registers``, ``offset_high``, ``offset_low``,
``crc_fail``) passed. Of the hand-off views, the LEF check and the ``func``
mode's two SDC checks (432 port slacks within 0.5 ps) had passed by 08:40
UTC, and the ``shift`` mode's SDC checks were running. The views were not
carried into doc/integration.rst, because the run is not a release run.

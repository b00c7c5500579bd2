==============================================================
031 Clean checkout at commit b8e86b2, release 1.2
==============================================================

Run 031 is ``make signoff RUN=031 RECORD=--record FLOW_CORES=8 CORES=6`` in
a new clone beside the locked limits, with an empty ``build/``: release
1.1's whole flow with the spare cells and the decap, both timing ECO rounds,
the extraction of the hold round's database (``make final-parasitics``),
the patched copy and its synthesis (``make eco-src``, ``make eco-synth``),
the metal-only change (``make eco-route``) and its extraction (``make
eco-final-parasitics``), then the full sign-off runs of ``slss`` and
``slss_eco`` side by side with ``--record``, with the own checks and the
hand-off views of both databases beside them. Once both records were
written, ``make release CORES=7`` ran in the same clone.

A first start at commit a7863e9 was stopped in its synthesis, a minute in:
``signoff/pending`` still held two rows for ``slss_eco`` (the record and the
design-rule deck), and a row under which nothing fails makes its check
fail, which a short ``--only design`` trial in a scratch copy showed.
Commit a795a67 empties the file. The clone was made again at a795a67, with
an empty ``build/``, and its ``make signoff`` started at 13:17 UTC. It
stopped at 14:56 UTC, after the first timing ECO round, in ``make
eco-parasitics``: ``eco/eco.mk``, read after ``flow/flow.mk``, gave
``ECO_SIGNOFF`` a second value (the sign-off command of ``slss_eco``), so
the recipe's ``--out $(ECO_SIGNOFF)`` became ``--out signoff run
signoff/slss_eco.toml -j 6`` and the command refused it (``signoff run:
error: unrecognized arguments: run signoff/slss_eco.toml``). The
development runs had made that target before ``eco/eco.mk`` existed.
Commit b8e86b2 renames the ``slss_eco`` command to ``ECO_SIGNOFF_RUN``; it
changes ``Makefile`` and ``eco/eco.mk`` alone, and no recipe of the stages
that had run. The clone moved to b8e86b2 and the
same build went on at 15:27 UTC with ``make signoff -o eco RUN=031
RECORD=--record FLOW_CORES=8 CORES=6``: ``-o eco`` keeps the flow's stages
and the first ECO round that the first call had built (their inputs are
the same in both commits), and everything after them ran. The databases
confirm it: the hold round's ``6_final.odb`` and the finished
``build/slss/results/6_final.odb`` are byte for byte run 029's, and the
ECO's ``6_final.odb`` is byte for byte run 030's (attempt d). Beside the
run ran only a run of the design-rule deck and the other checks that run
030 had left out, on run 030's database (below), and the layout picture.

.. image:: 031-routed.png

The layout picture of the ECO's database is the same as run 030's, byte for
byte.

Flow, ECO rounds and the change
===============================

.. list-table::
   :header-rows: 1

   * - stage
     - ended at (UTC)
     - figures
   * - synthesis, floorplan with the spare groups
     - 13:21
     - as run 029
   * - placement, clock tree
     - 13:32
     -
   * - global route, decap, detailed route, finish
     - 14:17
     - 0 violations after the last round
   * - extraction of the routed database, first ECO round
     - 14:57
     - 20 hold buffers, as run 029
   * - extraction of the first round's database, hold round
     - 16:03
     - database byte for byte run 029's
   * - ``make final-parasitics``, patched copy and its synthesis
     - 16:09
     - 1 of 1 extraction passes; the copy's netlist differs from run 030's
       only in the source paths of its attributes
   * - ``make eco-route``: the edit, the routing, the splice, the rule check,
       the final report and the GDS
     - 16:22
     - 13 spare cells, 42 pins connected, 37 nets touched; 110,366 nets
       held as 1,505,889 special shapes (174,204 patches); 37 nets routed,
       5 router faults against held shapes; each spliced net read back
       unchanged; 0 faults around the spliced nets and 0 nets over an
       antenna ratio, so round 1 was clean
   * - ``make eco-final-parasitics``
     - 16:24
     - 1 of 1 extraction passes

The change view (``make eco-views RUN=031``)::

   handoff_eco: PASS: 13 spare cells used (groups 34, 35, 36, 48), 42 pins
   moved, 37 nets connected or disconnected, 37 routed again, no clock or
   supply net, layers Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2,
   Via3, Via4

The view (``build/eco/views/slss_eco_change.rst``) counts 384,563 instances
in both databases and 2 renamed, and lists the same 13 spare cells at the
same sites as run 030: ``dfrbpq_0``, ``nor2_0`` and ``a21o_0`` of group 48,
``nand2_0`` and ``buf_0`` of group 34, ``nor2_0``, ``nor2_1``, ``inv_1`` and
``inv_2`` of group 35, and ``dfrbpq_1``, ``inv_0``, ``o21ai_0`` and
``a21o_0`` of group 36. The rule check's log names four spacing faults of
``trunk_search_net_0`` that touch no changed net, as in run 030; both
design-rule decks below pass that net.

Sign-off
========

Both full runs started at 16:29 UTC (``slss``) and 16:31 UTC (``slss_eco``).

The tool's last lines::

    SIGNOFF PASS slss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS slss_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both ended at 17:56 UTC. ``record`` of each wrote 19 figures to
``runs/signoff.csv`` (``slss``'s equal run 029's, so that file gains only
``slss_eco``'s rows).

.. list-table::
   :header-rows: 1

   * - check
     - ``slss`` (release 1.1 rebuilt)
     - ``slss_eco`` (release 1.2)
   * - ``frozen``
     - N/A, the configuration freezes nothing
     - 10 of 10: ports, pins, pin order, outline, placement, base layers,
       clock tree, TopMetal1 and TopMetal2 with 0 changes, and no
       ``except`` name that matches no change
   * - ``goals``
     - 3 of 3
     - 8 of 8: the three locked goals, ``cells_added`` 2 and
       ``cells_removed`` 2 (the two renames), ``cells_resized`` 0,
       ``cells_moved`` 0, ``nets_rerouted`` 37
   * - ``slack``
     - 42 of 42; setup +0.057797 ns, hold +0.051936 ns
     - 42 of 42; setup +0.0578 ns (``func``, slow corner, the same decoder
       path), hold +0.051689 ns (fast corner, both modes,
       ``u_front_end.u_output.rounded_index[12]`` to the scan input of
       ``u_search.u_select.tentative_index[8]``)
   * - ``drc``
     - 3 of 3 in 5,589 s, 862 rules
     - 3 of 3 in 5,516 s, 862 rules; 0 shapes missing from the GDS
   * - ``lvs``
     - 13 of 13
     - 13 of 13
   * - ``equiv``
     - 6 of 6, 11,365 registers
     - 6 of 6, 11,367 registers (``busy`` and ``sticky[6]`` paired with
       the renamed spare flip-flops)
   * - ``gatesim``, ``bench``
     - 24 and 18 items
     - 24 and 18 items, with the new steps
   * - ``coverage``, ``mutants``
     - 98.753% lines, 97.94% branches; 28 of 30 and 17 of 20
     - the same, on the patched copy; the same five survivors
   * - ``size``
     - 86,417 cells
     - 85,811 cells (the patched copy's synthesis; the layout keeps
       release 1.1's cells)
   * - ``ir``, ``power``
     - VSS 0.13325%, VDD 0.12867%; 73.566 mW
     - VSS 0.13333%, VDD 0.12867%; 73.57 mW
   * - ``rtl``, ``electrical``, ``routing``, ``antenna``, ``placement``,
       ``crossings``, ``clocks``, ``corners``, ``parasitics``, ``grid``,
       ``macros``, ``sdc``, ``constrained``, ``exceptions``, ``structure``,
       ``design``, ``lock``
     - pass
     - pass; ``electrical`` 19 of 19, ``lock`` 2 of 2

The figures line of ``slss_eco``::

    figures: bench_result_latency_cycles=6272 bench_search_cycles_per_sample=59.984 synth_cells=1.817e+05 die_area_um2=3.8462e+06 cell_area_um2=1.7007e+06 wire_length_um=4.6563e+06 power_mw=73.57 setup_slack_ns=0.0578 hold_slack_ns=0.051689 timed_endpoints=61525 exceptions=10 excepted_endpoints=94

Before the full runs, the checks that run 030 had not run on the ECO's
database ran on run 030's, which is byte for byte this run's: ``drc`` (3 of
3, 4,992 s), ``rtl``, ``ir``, ``grid``, ``power``, ``macros``, ``coverage``,
``mutants``, ``sdc``, ``constrained`` and ``exceptions`` passed. That run
is not this run's sign-off; it showed that no ``signoff/pending`` row was
needed.

Own checks and views
====================

Every own check passed on both databases with the sign-off extraction of
each (slow corner for the clock, enable and idle figures):

.. list-table::
   :header-rows: 1

   * - check
     - ``slss``, release 1.1 rebuilt
     - ``slss_eco``, release 1.2
   * - floorplan, 8 items
     - pass; 1,456 spare cells, 0 used
     - pass; 13 used in groups 34, 35, 36 and 48, 1,443 left
   * - insertion delay, ``clk_core``
     - 2.473 ns
     - 2.473 ns
   * - skew, ``clk_core``
     - 0.554 ns
     - 0.553 ns
   * - skew, ``clk_rx``
     - 0.164 ns
     - 0.164 ns
   * - gate window
     - 28 ps
     - 28 ps
   * - ``clk_axi`` offset from the ``clk_core`` mean
     - 0.093 ns
     - 0.092 ns
   * - enables checked
     - 4 in ``func``, 4 in ``shift``
     - 4 and 4
   * - idle ratio
     - 9.72% (9.576 mW idle, 98.556 mW full load)
     - 9.72% (9.577 mW idle, 98.560 mW full load)
   * - reset state on the final netlist
     - pass
     - pass
   * - scan shift, eight chains, with its self-test
     - 11,326 flip-flops, pass
     - 11,326 flip-flops, pass; the two flip-flops that the change uses are
       in no chain
   * - netlist bench, five directed runs
     - pass (release 1.1's bench; ``stream_break`` 129 s)
     - pass (the patched bench with the new steps; ``stream_break`` 252 s)

``make views`` wrote every view of ``slss`` and ``make eco-views`` every view
of ``slss_eco``. The LEF check passed both abstracts with the same line::

    handoff_lef_check: PASS: 86 inputs with a gate area, 22 inputs that reach no cell, keep-out (894.24 0.00) to (1342.08 430.92) um free on Metal1 to Metal4 and outside OVERLAP, obstructed from Via4 up

The SDC comparison passed in both modes at both corners for both databases
(432 port slacks in ``func``, 384 in ``shift``, within 0.5 ps). The
generated tables of doc/integration.rst are this run's ECO views; they
differ from run 029's by at most 1 ps in the clock latencies and the
``clk_axi`` offset.

Before and after
================

Release 1.1 rebuilt (``slss``) against release 1.2 (``slss_eco``), both from
this run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - spare cells used / left
     - 0 / 1,456
     - 13 / 1,443
   * - instances
     - 384,563
     - 384,563 (2 renamed)
   * - wire length
     - 4.65377e+06 um
     - 4.6563e+06 um (as ``runs/signoff.csv`` gives them; the 37 nets
       hold 5,289 um of new wire, as in run 030's byte-equal database, and the ties that they leave lose theirs)
   * - registers in equivalence
     - 11,365
     - 11,367
   * - timed endpoints
     - 61,517
     - 61,525
   * - setup, ``func``, slow corner
     - +0.057797 ns
     - +0.0578 ns
   * - hold, fast corner
     - +0.051936 ns
     - +0.051689 ns
   * - ``clk_core`` insertion / skew
     - 2.473 / 0.554 ns
     - 2.473 / 0.553 ns
   * - idle ratio
     - 9.72%
     - 9.72%
   * - IR drop, VSS / VDD
     - 0.13325% / 0.12867%
     - 0.13333% / 0.12867%
   * - power on the workload
     - 73.566 mW
     - 73.57 mW
   * - die area
     - 3,846,247 um2
     - 3,846,247 um2
   * - STATUS after the 1.75-times step on the final netlist
     - ``stream_break`` fails (no ``SEARCH_OVERRUN``, run 030)
     - ``stream_break`` passes

Release run
===========

``make release CORES=7`` ran ``scripts/release_ready.py`` first, which found
each level's 19 figures in ``runs/signoff.csv``::

    release_ready: runs/signoff.csv holds the 19 figures of slss's passing run in build/signoff/slss/report.json
    release_ready: runs/signoff.csv holds the 19 figures of slss_eco's passing run in build/signoff/slss_eco/report.json

The two release runs started at 17:57 UTC side by side, 7 jobs each, and
ended at 18:38 UTC::

    SIGNOFF PASS slss: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS slss_eco: 31 passed; not applicable: rebuilt, levels, faults

Each ``record`` passed 21 of 21 items against this run's own figures, and
each ``lock`` 2 of 2. ``slss_eco``'s release run passed ``frozen`` (10 of
10), ``goals`` (8 of 8), ``drc`` (3 of 3 in 1,776 s), ``gatesim`` (24 of
24) and ``mutants``; ``slss``'s passed ``drc`` in 1,163 s.

Commit b8e86b2 is release 1.2.

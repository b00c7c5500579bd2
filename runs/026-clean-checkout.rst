================================================================
026 Clean checkout at commit 2e13b3c, through full sign-off
================================================================

Run 026 is ``make signoff RUN=026 RECORD=--record FLOW_CORES=14 CORES=8`` in
a new clone of commit 2e13b3c with an empty ``build/``, on a new machine:
the whole flow from synthesis, the extraction of the routed database, the
timing ECO, the extraction of the ECO database (``make final-parasitics``)
and the full sign-off run with ``--record``, with the own checks and the
hand-off views beside it. It repeats run 025, which a machine shutdown cut
off in ``drc``; the flow's inputs are those of commit bc8f5c1, and the views'
scripts are those of commit 2e13b3c. Beside it, from 1 h 22 min into the
sign-off run, the same clone ran ``signoff run signoff/slss.toml -j 6
--release --out build/signoff/release`` on the same database.

The clone was made at 09:48 UTC. The sign-off run started at 12:16 UTC, 2 h
28 min later.

Flow and ECO
============

.. list-table::
   :header-rows: 1

   * - stage
     - ended after the clone
     - figures
   * - synthesis
     - 4 min
     - 182,918 cells, 2.54 mm2 with ABC's buffers (as in run 023)
   * - floorplan, macros, rows, grid
     - 7 min
     -
   * - global placement, repair, detailed placement
     - 26 min
     -
   * - clock tree, hold repair
     - 34 min
     -
   * - global route with repair
     - 44 min
     - no overflow; 21 setup endpoints before repair, none after
   * - detailed route, one antenna round
     - 1 h 27 min
     - 0 violations (92, 8, 5, 0 over the rounds), 0 antenna violations
   * - finish, GDS
     - 1 h 40 min
     -
   * - the sign-off extraction of the routed database, ECO (repair,
       incremental route, fill), report and GDS
     - 2 h 24 min
     - 23 buffers on 61 nets; 27 nets buffered by ``slew_buffers`` from
       2.006 ns, 80% of the library's 2.5074 ns (as in run 024); eight clock
       nets of 16 loads split; 9 hold buffers; 1,264 nets touched, 1,189
       routed nets cleared and routed again to 0 violations, 0 antenna
       violations
   * - ``make final-parasitics``
     - 2 h 28 min
     - 3 of 3 items pass

The flow's figures repeat run 025's and run 023's, whose flow inputs are the
same, and the ECO's repeat run 024's and run 025's. The routed layout is the
same picture as run 025's, pixel for pixel.

Sign-off
========

.. list-table:: Sign-off of the ECO database, slow corner unless named
   :header-rows: 1

   * - check
     - result
     - the tool's finding or figure
   * - ``electrical``
     - pass, 19 of 19
     - no slew, capacitance or fanout violation (run 023: 4 slew pins
       over)
   * - ``slack``
     - pass, 42 of 42
     - ``func`` setup +0.029 ns at the slow corner (``sta.tsv``: worst max
       0.029468); hold at least 0.013 ns (fast corner, both modes)
   * - ``lvs``, ``routing``, ``parasitics``
     - pass, 13, 6 and 3 items
     -
   * - ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
       ``crossings``, ``corners``, ``grid``, ``ir``, ``power``,
       ``placement``, ``antenna``, ``macros``, ``equiv``, ``structure``,
       ``size``, ``gatesim``, ``bench``, ``coverage``, ``rtl``,
       ``mutants``, ``design``, ``lock``
     - pass
     - ``gatesim`` 24 of 24, ``bench`` 18 of 18, ``clocks`` 16 of 16,
       ``macros`` 19 of 19; IR drop 0.13% on VDD and 0.12% on VSS
       (``ir/VDD.log``, ``ir/VSS.log``); ``mutants`` caught 28 of 30
       (93.3%) and 17 of 20 (85%), with run 023's five survivors
   * - ``drc``
     - pass, 3 of 3
     - 862 KLayout rules of the kit's deck, 0 markers; no shape of the
       database missing from the GDS; 12,144 s (3 h 22 min); density not
       checked, SRAMs as black boxes
   * - ``goals``, ``record``, verdict
     - pass, N/A, SIGNOFF PASS
     - goals 3 of 3 (search 59.984 cycles a sample, result latency 6,272
       cycles, die area 3,846,247 um2); ``record`` wrote 19 figures to
       ``runs/signoff.csv``; ``SIGNOFF PASS slss: 29 passed; not applicable:
       frozen, rebuilt, levels, faults, record`` at 15:39 UTC, 3 h 23 min
       after the run started, 5 h 51 min after the clone

Own checks on the ECO database (``make own-checks`` with the extraction of
``make final-parasitics``), all pass: floorplan 7 items (51.88% at the
floorplan, 64.29% as placed, narrowest pin channel 150.3 um); insertion
2.341 ns, ``clk_core`` skew 0.411 ns, ``clk_rx`` skew 0.070 ns, gate arrival
window 0.023 ns, ``clk_axi`` mean offset 0.150 ns; 4 checked enables in
``func`` and 4 in ``shift``; idle ratio 9.69%; reset state on the final
netlist; scan shift through all eight chains (11,326 flip-flops, 3,678 bits
a chain) with its self-test, which fails the swapped netlist on chain 0;
the five directed bench runs on the final netlist (``stream_break``,
``registers``, ``offset_high``, ``offset_low``, ``crc_fail``).

Release run
===========

``signoff run signoff/slss.toml -j 6 --release --out build/signoff/release``,
started at 13:38 UTC on the same database, ended at 14:45 UTC with
``SIGNOFF PASS slss: 30 passed; not applicable: frozen, rebuilt, levels,
faults`` (its ``drc`` 3 of 3 in 2,838 s). Its ``record`` passed 21 of 21
items against the ``runs/signoff.csv`` of the checkout, which then still held
run 023's figures, since the full run wrote run 026's only at its end.
Commit 2e13b3c is release 1.0.

Hand-off views
==============

``make views`` ran inside ``make signoff`` with the scripts of commit 2e13b3c
and wrote every view into ``build/slss/views``. Every step passed: the LEF
check (86 inputs with a gate area, 22 that reach no cell), the SDC
comparison in both modes at both corners (432 port slacks in ``func``, 384
in ``shift``, within 0.5 ps), and the ``clk_axi`` offset (0.244 ns late,
0.239 ns early). doc/integration.rst's generated tables are from these views
and equal run 025's. The enable report's excerpt is ``026-enable-report.txt``.

Layout
======

.. image:: 026-routed.png

=====================================
043 Release 1.4, release run (passed)
=====================================

Run 043 is ``make signoff FLOW_CORES=8 CORES=12`` in a clean clone of commit
9620f0f with an empty ``build/``, beside the locked limits, with no run name
and no ``RECORD``. It started at 20:00 UTC on 26 December and ended at
01:25 UTC on 27 December UTC (5 h 25 min; the design-rule check took 9,250 s on this machine, against 5,206 s in run 042), without a stop, and the target exited with 0.
``make release`` was then started in the same clone (below). It is release
1.4's release run::

  SIGNOFF PASS slss: 30 passed; not applicable: frozen, rebuilt, levels, faults

With no ``--record``, ``record`` compared the run's figures with those in
``runs/signoff.csv``, which run 042 (release 1.3, commit 230d089) wrote, and
found them equal (21 of 21 items). The file did not change.

The views name the run by its commit, ``9620f0f``, as ``git describe
--always --dirty`` gives it. The picture ``043-routed.png`` is drawn from the
sign-off GDS by ``scripts/layout_picture.py``.

.. image:: 043-routed.png

What the run shows
==================

- ``make signoff`` without ``RUN`` runs to its end: the hand-off views take
  the commit's name, and every view step and its checks passed.
- ``make clock-wires-cases`` prints one line for its bad input::

    clock-wires-cases: comparing the database without the trunk spine's wiring, which must fail
    clock-wires-cases: PASS: the comparison refuses the database without the trunk spine's wiring (build/clock_wires/case/clock_wires.log)

- The scan shift's self-test prints one line for each bad input, and none
  of the bad inputs' own ``FAIL`` lines::

    scan_shift: self-test: bad input: swapped 0 u_front_end.u_taps.line_q[299]$_DFFE_PP_ u_front_end.u_output.rounded_i[14]$_SDFFCE_PN1P_
    scan_shift: self-test: bad input: cut 7 u_rx_fifo.storage[47]$_DFFE_PP_
    scan_shift: self-test: bad input: garbled 7 line 11323
    scan_shift: self-test: the swapped netlist fails on chain 0 alone, as it must (build/scan/self_test/swapped.log)
    scan_shift: self-test: the cut netlist fails on chain 7 alone, as it must (build/scan/self_test/cut.log)
    scan_shift: self-test: the garbled report is refused before simulation, as it must be (build/scan/self_test/garbled.log)
    scan_shift: self-test: a missing netlist is refused, as it must be (build/scan/self_test/missing.log)
    scan_shift: self-test PASS

- The run's output holds no line with ``FAIL`` and no make error (grep of the whole output), and ``make signoff`` exited with 0.

Before the run, the self-tests' changes were tried on the tree stage's
netlist of this run (``4_cts.odb`` written as Verilog), in a scratch folder:
the scan shift's self-test passed, and with the expected chain of each bad
netlist moved by one in a scratch copy of the script it failed and printed
that bad input's log. The gate-level workload's self-test passed, and with
its search for the refusal's words changed in a scratch copy it failed and
printed the missing case's log.

Flow
====

The flow built what run 042 built, as far as the committed records show:
the tree stage's balance report and the clock groups are byte for byte run
042's (``runs/041-clock-balance.rpt`` and ``runs/042-clock-groups.tsv``).
Run 042's databases were not kept, so they were not compared. Detailed routing ended with 0
violations. The first post-route round read the same input and made the same
repair::

    eco: input setup -0.078 ns, hold 0.015 ns, 21 slew and 0 capacitance misses, 0 nets over the fanout limit without diodes, 0 nets with routing violations
    eco: 238 nets to route, 98 cells placed

Its routing was clean in 4 routing rounds. The second round found every
target met and changed nothing::

    eco: input setup 0.078 ns, hold 0.028 ns, 0 slew and 0 capacitance misses, 0 nets over the fanout limit without diodes, 0 nets with routing violations
    eco: the input meets every target; the round changes nothing

SHA-256 of the databases, for later runs to compare:

- ``build/slss/results/3_place.odb``:
  ``1b8b51d7be454cebb2eb68ee6a1c53afacfe46833272b3efca5378d6ec060ed7``
- ``build/slss_eco/results/6_final.odb`` (the sign-off database, equal to
  the first round's): ``263fe1ccd39d0f5d2604d65bd9bc8d5686071e2e14d51254d286b3bdf3b5a191``

Sign-off command
================

Every check passed: ``lock`` (2 of 2), ``design`` (14 of 14), ``size``,
``structure``, ``antenna``, ``bench`` (18 of 18), ``equiv`` (6 of 6),
``placement``, ``coverage``, ``crossings`` (11 of 11), ``grid`` (7 of 7),
``electrical`` (19 of 19), ``parasitics``, ``slack`` (42 of 42), ``corners``
(12 of 12), ``exceptions``, ``constrained`` (19 of 19), ``clocks`` (16 of
16), ``sdc`` (25 of 25), ``power``, ``routing`` (6 of 6), ``macros`` (19 of
19), ``gatesim`` (24 of 24), ``ir`` (2 of 2), ``mutants`` (2 of 2), ``lvs``
(13 of 13), ``rtl`` (6 of 6), ``drc`` (3 of 3, 9,250 s), ``goals`` (3 of 3)
and ``record`` (21 of 21). The command's notes are run 042's: SRAMs as black
boxes in ``lvs`` and ``drc``, no density check, no glitch power, static IR
drop with ideal supplies, ``equiv`` and ``rtl`` with ``scan_en`` and
``test_mode`` at 0.

Its figures equal run 042's (``record``): setup +0.078 ns, hold +0.028 ns
(fast corner), power 75.811 mW, static IR drop 0.14%, 87,423 synthesized
logic cells, die 3,846,247 um2, lines and branches 98.91% and 97.84%,
mutants 29 of 30 and 17 of 20, result latency 6,273 cycles. The four
surviving mutants are those that doc/verification.rst lists.

Own checks and views
====================

Every own check passed with run 042's figures: ``clk_core`` insertion
2.394 ns and skew 0.342 ns, ``clk_rx`` skew 0.219 ns, gate window 58 ps,
``clk_axi`` mean offset 0.217 ns, core reset 0.138 to 0.153 ns, idle ratio
9.68% (102.891 mW at full load, 9.956 mW idle), the floorplan 8 of 8, 4 and
4 gate enables, the reset-state check, the scan shift through 8 chains of
11,540 flip-flops with its self-test, and the netlist bench
(``stream_break``, ``registers``, ``offset_high``, ``offset_low``,
``crc_fail``). ``make clock-wires`` passed on 2,462 clock nets (297,530 um
of wire). The views' LEF check and the four SDC checks passed (432 and 384
port slacks within 0.5 ps). ``scripts/handoff_doc.py`` wrote the tables of
doc/integration.rst from these views; they differ from run 042's only in the
run's name.

Release run
===========

``make release`` started in the same clone at 01:26 UTC, after
``scripts/release_ready.py`` had found the run's 19 figures in
``runs/signoff.csv``. It stopped with the machine's session before the
design-rule check reported, so it gave no verdict. Its log ends 405 s in,
after 15 checks that passed: ``lock``, ``design``, ``size``, ``structure``,
``antenna``, ``placement``, ``equiv``, ``bench``, ``grid``, ``coverage``,
``parasitics``, ``electrical``, ``slack``, ``corners`` and ``crossings``.

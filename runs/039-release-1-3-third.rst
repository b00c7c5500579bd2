===============================================================
039 Release 1.3, third release run (failed: slack, die area)
===============================================================

Run 039 is `make signoff RUN=039 RECORD=--record` (8 flow threads, 10
sign-off jobs) in a clean clone of commit dd6d6e8 with an empty ``build/``,
started at 05:54 UTC. It is the first run of the tree stage's corrected
balance (``flow/balance_offsets.tcl``). The revision's clock targets are met
with margin. The run fails on slack at three endpoints after the post-route
round and on the die-area goal, so release 1.3 is not signed off and no
``make release`` ran::

  SIGNOFF FAIL slss (not signed off): 27 passed; failed: slack, goals;
    not applicable: frozen, rebuilt, levels, faults, record

.. image:: 039-routed.png

Tree stage
==========

The balance report is ``runs/039-clock-balance.rpt``. It equals the one that
the mended stage wrote on run 038's placement
(``runs/038-mended-tree-clock-balance.rpt``). The target is 2.301 ns, the
corrected mean of ``clk_demod_tree``.

Each root's offset in this run is its sign-off mean less its estimate
(``runs/039-clock-groups.tsv``). Every offset lies within 0.046 ns of the
table's value, which averages runs 037 and 038. The largest differences are
0.046 ns at the capture zone 0 and 0.042 ns at the demodulation zone 2.

Flow and round
==============

- The placement stage buffered ``clk_scan`` at (959.28, 1692.34) um, for 3
  loads.
- Detailed routing took 1,239 s and ended with 0 violations. The routed
  database was written at 06:53 UTC.
- The post-route round::

    worst slack max -0.25, tns max -1.38, worst slack min 0.01   (sign-off extraction)
    [INFO RSZ-0038] Inserted 33 buffers in 63 nets.
    slew_buffers: 22 nets buffered
    [INFO RSZ-0051] Resized 24 instances: 24 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    worst slack max 0.19, worst slack min 0.05                    (the repair's estimate)
    eco: 172 nets changed, 115 routed nets cleared
    eco: 172 nets to route, 81 cells placed
    round 1: 5 faults of the round; round 2: 2; round 3: 0, clean
    clock_wires: PASS: 2309 clock nets with 17136 pins, 32401 wire segments,
      38400 vias and 298634 um of wire

- The round's setup repair stopped at +0.19 ns, short of its 0.25 ns
  margin.

Sign-off command
================

::

  FAIL  slack        39 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.025696 ns, u_decoder.u_trellis.g_acs[56].u_acs.metric[1]
            to u_decoder.u_trellis.g_acs[60].u_acs.metric[8]; 2 of 23499 endpoints miss, by 0.03646 ns in all
          fail hold/func/fast_1p32V_m40C: -0.016077 ns, u_demod.u_fft.rd_addr[0]
            to u_capture.g_bank[2].u_sram.u_macro/A_ADDR[0]; 1 of 23487 endpoints miss
          fail hold/shift/fast_1p32V_m40C: the same path, -0.016076 ns

Every other check that ended passed:

- ``lock``, ``design``, ``placement``, ``size``, ``structure``, ``antenna``, ``equiv`` (6 of 6), ``bench`` (18 of 18), ``grid`` (7 of 7) and ``parasitics``.
- ``electrical`` (19 of 19), ``crossings`` (11 of 11), ``corners`` (12 of 12), ``coverage``, ``exceptions``, ``clocks`` (16 of 16), ``constrained`` (19 of 19), ``sdc`` (25 of 25) and ``routing`` (6 of 6).
- ``power``, ``ir``, ``lvs`` (13 of 13), ``macros``, ``mutants`` (2 of 2), ``gatesim`` (24 of 24) and ``rtl`` (6 of 6).

::

  PASS  drc          3 of 3 items passed, 4982 s
  FAIL  goals        2 of 3 items passed
          fail die_area_um2: 3.8797e+06 (at most 3.85e+06)

The die is 2,245.92 x 1,727.46 um, two rows taller than release 1.1's
2,236.32 x 1,719.90 um. The floorplan stage sized the die from the netlist's
area at 52% utilization, and release 1.3's search is about 1,500 cells
larger. The outline is fixed from RTL freeze on. After this run,
``flow/floorplan.tcl`` builds the die from ``FLOORPLAN_ROWS`` = 447, which is
release 1.1's outline. Runs 037 and 038 had the same die, but neither
reached ``goals``.

Own checks and views
====================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 038
     - run 039
     - target
   * - ``clk_core`` insertion
     - 2.452 ns
     - 2.376 ns
     - 2.45 ns
   * - ``clk_core`` skew
     - 0.523 ns
     - 0.318 ns
     - 0.45 ns
   * - gate window
     - 27 ps
     - 26 ps
     - 150 ps
   * - ``clk_rx`` skew
     - 0.101 ns
     - 0.104 ns
     - 0.5 ns
   * - ``clk_axi`` mean offset
     - 0.238 ns
     - 0.307 ns
     - 0.6 ns
   * - core reset transitions
     - 0.132 to 0.215 ns
     - 0.129 to 0.214 ns
     - 0.5 ns
   * - idle ratio
     - 10.15%
     - 10.14%
     - 15%

In run 039 the earliest ``clk_core`` sink is
``u_decoder.u_trellis.g_acs[44].u_acs.metric[6]`` at 2.058 ns. The latest is
``u_demod.u_psbch.u_estimate.held_im[3]`` at 2.376 ns. The insertion delay
is set by ``clk_demod_tree``, the tree whose corrected mean set the balance
target; its sign-off mean is 2.314 ns.

Every own check passed:

- The floorplan, 8 of 8.
- The clock report. No clock net is over 8 loads.
- The reset report.
- The enable report: 4 enables in ``func`` and 4 in ``shift``.
- The idle ratio: standard cells 99.898 mW at full load and 10.133 mW idle.
- The reset-state check on the netlist.
- The scan shift through 8 chains of 11,540 flip-flops.
- The netlist bench: ``stream_break``, ``registers``, ``offset_high``,
  ``offset_low`` and ``crc_fail``.

The clock-wire comparison passed, and it failed as it must on the database
without the trunk spine's wiring. The views' LEF check passed, and so did
the SDC checks of both modes at both corners.

The second round
================

The round's estimate of the wires that it adds or changes reads better than
their extraction after routing. The gap was 0.13 ns in run 036, 0.17 ns in
run 037 and 0.22 ns here. The mend is a second round, added to ``make eco``
after this run (commit 48b07e3). It runs on the first round's database and
repairs against the sign-off command's extraction of that database.

Trial in a scratch build:

- The round: the second round on this run's round database, 4 threads.
- It repaired against the command's extraction of that database::

    worst slack max -0.03, worst slack min -0.02                (sign-off extraction)
    [INFO RSZ-0038] Inserted 3 buffers in 21 nets.
    slew_buffers: 2 nets buffered
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    worst slack max 0.25, worst slack min 0.06                  (the repair's estimate)
    eco: 58 nets changed, 51 routed nets cleared, 13 cells placed
    round 1: 1 fault of the round; round 2: 0, clean

- The sign-off command on the result (``-D final=`` that folder, ``--only
  parasitics,slack,electrical,clocks,antenna,routing``) passed all six.
  ``slack`` passed 42 of 42, with setup +0.103 ns at the slow corner and
  hold +0.057 ns at the fast corner. ``electrical`` passed 19 of 19, and
  ``clocks`` 16 of 16.
- ``make clock-wires`` passed on 2,309 clock nets against the routed
  database.

``make eco`` at commit 3671660 then ran on a copy of this run's routed build
and its extraction, with 8 threads. Its first round wrote a database
byte-identical to this run's round database. Its second round wrote a
database byte-identical to the trial's. So the trial's sign-off figures hold
for what the two-round flow builds from this routed database. The GDS
differs only in its header's date.

This is not a release run. The clean-checkout run with both rounds, and with
the fixed die, has not been made.

==============================================================
029 Clean checkout at commit dc02677, release 1.1
==============================================================

Run 029 is ``make signoff RUN=029 RECORD=--record FLOW_CORES=8 CORES=10``
in a new clone of commit dc02677 beside the locked limits, with an empty
``build/``, started at 01:47 UTC: the whole flow with the spare cells and
the decap, the extraction of the routed database, the timing ECO, the ECO's
hold round (``make eco-hold``), the extraction of the hold round's database
(``make final-parasitics``) and the full sign-off run with ``--record``,
with the own checks and the hand-off views beside it. Beside it ran only
short reads of the development database and of this run's finished stages
(clock-path traces and the layout picture). Once its record was written,
``make release CORES=14`` ran in the same clone.

.. image:: 029-routed.png

The layout picture is the same as run 027's, byte for byte.

Flow and ECO
============

.. list-table::
   :header-rows: 1

   * - stage
     - ended after the start
     - figures
   * - synthesis, floorplan with the spare groups
     - 3 min
     - 104 groups (73 on the lattice), 1,456 spare cells and 520 ties,
       farthest row point 144.0 um
   * - placement
     - 10 min
     - spare flip-flops on the trees: search 19 groups, capture 23, demod
       37, decoder 20, ungated 5
   * - clock tree
     - 14 min
     -
   * - global route, decap, detailed route, finish
     - 1 h 1 min
     - 18,865 decap cells (213,528 um2); 0 violations (131, 1, 0 over the
       last rounds)
   * - extraction of the routed database, ECO
     - 1 h 40 min
     - 20 hold buffers; 1,180 nets touched, 1,092 routed nets cleared and
       routed again, as in runs 027 and 028
   * - extraction of the ECO database, hold round
     - 2 h 10 min
     - 8 hold endpoints, the worst -0.071 ns at
       ``u_capture.g_bank[0].u_sram.u_macro/A_ADDR[7]``; 5 hold buffers
       took the worst to +0.052 ns; 35 nets touched, 25 routed nets cleared
       and routed again, as in run 027's hold round
   * - ``make final-parasitics``
     - 2 h 19 min
     - 3 of 3 items pass

Sign-off
========

The sign-off run started at 04:06 UTC and ended at 06:00 UTC::

    SIGNOFF PASS slss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off of the hold round's database
   :header-rows: 1

   * - check
     - result
     - the tool's finding or figure
   * - ``slack``
     - pass, 42 of 42
     - setup +0.057797 ns (``func``, slow corner,
       ``u_decoder.u_trellis.g_acs[4].u_acs.metric[0]`` to
       ``g_acs[2].u_acs.metric[3]``); hold +0.051936 ns (fast corner, both
       modes, ``u_front_end.u_output.rounded_index[12]`` to the scan input
       of ``u_search.u_select.tentative_index[8]``)
   * - ``drc``
     - pass, 3 of 3 in 6,850 s
     - 862 rules of the kit's deck, 0 markers in every deck, M1.b among the
       back-end rules with the decap in the rows; the SRAMs as black boxes,
       density not checked
   * - ``lvs``, ``equiv``, ``rtl``
     - pass, 13, 6 and 6 items
     - ``equiv`` proved 11,365 registers' next states with no allow entry
       for the spare cells
   * - ``gatesim``, ``bench``, ``coverage``, ``mutants``
     - pass, 24, 18, 3 and 2 items
     - lines 98.753%, branches 97.94%; mutants 28 of 30 and 17 of 20, the
       same five survivors as release 1.0
   * - ``ir``, ``power``
     - pass
     - 0.13325% on VSS and 0.12867% on VDD; 73.57 mW on the workload at
       the typical corner
   * - ``lock``, ``design``, ``size``, ``structure``, ``placement``,
       ``antenna``, ``grid``, ``parasitics``, ``electrical``,
       ``crossings``, ``corners``, ``exceptions``, ``constrained``,
       ``clocks``, ``sdc``, ``routing``, ``macros``
     - pass
     - ``lock`` 2 of 2 against the locked limits; ``electrical`` 19 of 19
   * - ``goals``, ``record``
     - pass, N/A
     - goals 3 of 3 (59.984 cycles a sample, 6,272 cycles latency, die
       3,846,247 um2); ``record`` wrote 19 figures to ``runs/signoff.csv``

Own checks and views
====================

Every own check passed on the hold round's database with the sign-off
extraction:

- floorplan, 8 items: 51.88% at the floorplan, 65.19% as placed, spare cells
  104 groups (1.30% of 112,346 placed cells), farthest row point 144.0 um.
  The logic is 110,370 cells, with the 1,456 spare cells, 520 spare ties and
  18,865 decap cells counted apart;
- clock figures: insertion 2.473 ns, ``clk_core`` skew 0.554 ns,
  ``clk_rx`` skew 0.164 ns, gate window 0.028 ns, ``clk_axi`` 0.093 ns off
  the ``clk_core`` mean;
- enables: 4 checked in ``func`` (``GATE`` setup slack 5.582 to
  6.033 ns) and 4 in ``shift`` (``SCE`` 18.116 to 18.757 ns);
- idle ratio 9.72%: standard cells 9.576 mW idle against 98.556 mW at full
  load;
- reset state on the final netlist;
- scan shift through all eight chains (11,326 flip-flops, 3,678 bits a
  chain), with its self-test;
- the five directed bench runs on the final netlist.

``make views`` wrote every view. The LEF check passed the abstract::

    handoff_lef_check: PASS: 86 inputs with a gate area, 22 inputs that reach no cell, keep-out (894.24 0.00) to (1342.08 430.92) um free on Metal1 to Metal4 and outside OVERLAP, obstructed from Via4 up, in build/slss/views/slss.lef

The SDC comparison passed in both modes at both corners (432 port slacks in
``func``, 384 in ``shift``, within 0.5 ps). The generated tables of
doc/integration.rst are this run's views.

The ``clk_core`` skew
=====================

The skew is 0.143 ns above release 1.0's 0.411 ns and within the 0.6 ns
limit. This run's arrival table (``build/checks/clock/clock_arrivals.tsv``),
read by unit, the regions table of doc/integration.rst against release 1.0's
(run 023's views, the same flow inputs as run 026), and the clock paths of
the earliest and latest sinks traced through the hold round's database give
its two ends:

- Late end. Release 1.0's latest register was in the demodulator at
  2.341 ns, and the ungated branch ended at 2.324 ns. In this run the
  ungated branch ends at 2.473 ns (sequencer registers, against 2.413 ns
  for the branch's 95th percentile). Five spare groups are clocked from the
  ungated branch, and two of them stand at the die's west and east ends
  (group 79 at x = 257 um, group 82 at x = 2,182 um). The tree builder's
  H-tree for ``clock_ungated`` now spans about 1.95 mm: its two first-level
  buffers stand at x = 1,000 and 1,825 um, and the sequencer's registers
  (x = 1,470 to 1,550 um) are reached through the eastern one and back
  west through ``clkbuf_3_4_0_clock_ungated`` at x = 1,387 um, a detour of
  about 800 um of clock wire.
- Early end. Release 1.0's earliest register was in capture at 1.931 ns.
  In this run the earliest eleven registers (1.919 ns) are search registers
  that global placement left in the pocket between the western SRAMs, where
  the floorplan finds a zone (``zone_search_0``, from (15.36, 784.80) to
  (492.00, 937.44) um, beside ``zone_capture_2``); release 1.0's search
  region began at 2.010 ns. Their clock runs from the search gate through
  the zone feed to a two-level tree of their own, and arrives 0.357 ns
  before the search tree's mean (2.276 ns). The balancing stage pads each
  region at its root as a whole, so the zone stays that far ahead. The next
  earliest register is at 2.018 ns (``u_front_end``).

Both ends move with the spare cells: the late end directly, and the early
end through the placement that the fixed groups changed. Clocking the far
ungated groups from the nearest gated tree, or from a tap of their own, and
padding a zone's root to its region's mean would answer them. Both change
the flow, so they are left for a later release.

Release run
===========

``make release CORES=14`` ran ``scripts/release_ready.py`` first, which
found this run's 19 figures in ``runs/signoff.csv``::

    release_ready: runs/signoff.csv holds the 19 figures of the passing run in build/signoff/slss/report.json

The release bars' ``record`` item therefore compared against run 029's own
figures. The release run started at 06:01 UTC and ended at 06:28 UTC::

    SIGNOFF PASS slss: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` passed 21 of 21 items against this run's figures, its
``drc`` passed 3 of 3 in 1,490 s, and its ``lock`` passed 2 of 2.

Commit dc02677 is release 1.1.

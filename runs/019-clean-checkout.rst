=============================================================
019 Clean checkout through the timing ECO and full sign-off
=============================================================

Run 019 is ``make signoff RUN=019 RECORD=--record FLOW_CORES=12 CORES=8`` in a
new clone of commit 2dd6b2b, on a replaced machine with an empty ``build/``.
The flow went from synthesis to the routed database and GDS in 5,468 s. The
ECO stage then read the flow's own extraction, in which the worst ``func``
setup slack was +0.37 ns, and so had nothing to repair. The run was stopped
there, and commit 9569d9f added ``make layout-parasitics``: the sign-off
command extracts the routed database (``-D final=build/slss --only
parasitics``, 238 s) and the ECO repairs against that. In it the worst slack
read -0.10 ns and -0.44 ns in all, as sign-off had read on run 018's identical
layout. The clone was moved to commit 2a53047, which also empties
``signoff/pending``; neither commit changes an input of the flow up to the
routed database, which make kept. ``make signoff`` then ran the extraction,
the ECO and the full sign-off with ``--record``.

Flow, slow corner
=================

The flow repeats run 018 trial d exactly: ``make probe`` on this run's tree
database read the same figures.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 3 min 48 s
     - 182,918 cells, 2,537,744 um2 with ABC's buffers
   * - floorplan, macros, rows, grid
     - 37 s
     -
   * - global placement (timing- and routability-driven)
     - 12 min 10 s
     -
   * - repair, detailed placement
     - 3 min
     -
   * - clock tree, hold repair
     - 6 min 39 s
     - ``rx_balance``: ``clk_core`` mean 2.377 ns, ``clk_rx`` mean 1.502 ns
   * - probe (global-route parasitics)
     -
     - ``func`` setup -0.325 ns over 4 endpoints, ``shift`` +17.744 ns;
       insertion 2.592 ns, ``clk_core`` 2.137 to 2.592 ns, ``clk_rx`` 1.509
       to 1.584 ns, gates 1.102 to 1.169 ns; ``clock_report: PASS``
   * - global route
     - 8 min 10 s
     - no overflow; Metal2 60.26%, Metal3 53.49%, Metal4 16.24%, Metal5
       11.76%
   * - detailed route, one antenna round
     - 47 min 11 s
     - 0 violations, 0 antenna violations
   * - ECO (repair, incremental route, fill)
     - 30 min
     - 28 buffers on 59 nets for 47 slew and 6 fanout violations, eight
       clock nets of 16 loads split, 4 cells resized and 3 pin swaps for
       setup (-0.114 to +0.053 ns against a 0.05 ns margin), 9 hold
       buffers; 742 nets routed again to 0 violations

The ECO's clock fanout split took the eight ``clkbuf_2_*_0`` nets of the
search and decoder trees from 16 loads to two buffers each.

Sign-off
========

.. list-table:: Sign-off of the ECO database, slow corner unless named
   :header-rows: 1

   * - check
     - result
     - the tool's finding
   * - ``parasitics``
     - fail
     - "8 of 109748 loaded nets have no or partial parasitics (unrouted or
       open?): trunk_spine, trunk_demod_net_0, trunk_branch_point,
       trunk_search_net_0, zone_demod_2_feed and 3 more", at every corner
   * - ``slack``
     - fail
     - ``func`` setup -0.916 ns over 9 of 23,071 endpoints (decoder
       add-compare-select metrics); ``func`` hold at the fast corner -0.003
       ns at one endpoint; ``shift`` hold -0.102 ns at 5 endpoints
       (``s_axi_wdata[4]`` to ``u_axi_slave.write_data[4]``)
   * - ``electrical``
     - fail
     - 15 pins over the slew limit in each mode, worst ``_331314_/B1``
       3.023 ns against 2.507
   * - ``lvs``
     - fail
     - "26835 faults at the macro's edge: a wire touches its inner Metal1 at
       (223.68, 937.55)" and more, on the capture bank 3 SRAM; "8 opens:
       trunk_capture_net_0 is in 2 pieces" and seven more trunk and zone
       feed nets
   * - ``routing``
     - fail
     - the same eight nets open, and 26 minimum-area faults on Metal2 to
       Metal4, each on one of those nets
   * - ``drc``
     - fail (read from the deck's reports while its last part still ran)
     - 13,113 M1.b and 5,852 M1.e faults, 164 NW.b1 and 3 NBL.b, every one
       inside the capture bank 3 SRAM's outline (x 15 to 432 um, y 937 to
       1,129 um), where no cell stands but the rows' Metal1 rails crossed;
       14 M2.d, 10 M3.d and 2 M4.d on the open trunk nets
   * - ``grid``, ``ir``, ``crossings``, ``clocks``, ``sdc``,
       ``constrained``, ``exceptions``, ``power``, ``placement``,
       ``corners``, ``antenna``, ``macros``, ``equiv``, ``structure``,
       ``size``, ``rtl``, ``bench``, ``gatesim``, ``coverage``,
       ``mutants``, ``design``, ``lock``
     - pass
     - ``mutants`` with the five survivors that doc/verification.rst lists

Diagnosis
=========

The eight open nets are trunk and zone feed nets. ``flow/eco.tcl`` kept
their wires, so that their lengths would stay, and freed them only for the
antenna repair. In the ECO's database each of them has a different route from
the flow's, so the incremental detailed route ripped them up and routed them
again, and in the sign-off SPEF the two pins of ``trunk_spine`` lie in two
unconnected parts of its resistor network, where the routed database's SPEF
has one. Timing on an open trunk is not meaningful, so the setup and hold
figures above say nothing about the repair. Commit 5dc6e69 clears and routes
those nets again with the rest (run 020).

The slew misses are seven two-pin nets in the capture column, each an
``sg13g2_o21ai_1`` of the bank read multiplexer driving the next one about
470 um away in another bank's pin strip. Both ends lie at x = 197 um, and the
route runs round the SRAM between them on Metal5 and up Metal4 at x = 452 um,
about 980 um in all (``_087477_`` from ``_331312_/Y`` to ``_331314_/B1``). The
ECO's ``repair_design`` counts them but sizes its buffers without their
parasitics (EST-0027), so they stay.

The LVS faults lie on the Metal1 followpins of the rows at y = 926 to
1,142 um, 3.78 um apart. ``cut_rows`` in ``flow/rows.tcl`` had left those 57
rows whole across the capture bank 3 SRAM, because each held a placed cell
(ODB-0386): the ``result_out`` registers, which ``flow/pins.tcl`` places at
the east pins before the rows are cut. pdngen then drew 51 followpins through
the SRAM. Run 018 had the same rows, but its LVS result was not read. Commit
93772e5 lifts the placed cells for the cut and puts them back, and the ECO
cuts back any Metal1 supply shape that still crosses an SRAM
(``flow/rail_trim.tcl``, commit 167f695), which mends a database from before
that fix.

Own checks
==========

On the ECO database with the sign-off slow SPEF, before the ``drc`` and
``lvs`` results (``make own-checks OWN_CHECKS=build/checks-early``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock figures
     - PASS: insertion 2.191 ns, ``clk_core`` skew 0.514 ns, ``clk_rx`` skew
       0.076 ns, gate window 146 ps (gates 0.700 to 0.846 ns), ``clk_axi``
       offset 0.465 ns; read over the open trunk nets
   * - gate enables
     - PASS: ``GATE`` setup slack 5.528 to 5.995 ns, ``SCE`` 18.576 to
       19.207 ns, all eight checked
   * - idle ratio
     - PASS, 9.56%: standard cells 96.578 mW at full load (1,350,318 to
       1,401,208 ns) and 9.235 mW idle (1,455,728 to 1,559,888 ns)
   * - floorplan
     - PASS, 64.34% as placed
   * - reset state
     - PASS on the final netlist
   * - scan shift
     - PASS: 8 chains, 11,326 scan flip-flops

.. image:: 019-routed.png

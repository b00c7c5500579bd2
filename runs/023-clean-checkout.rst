==========================================================
023 Clean checkout with the row fix, through full sign-off
==========================================================

Run 023 is ``make signoff RUN=023 RECORD=--record FLOW_CORES=14 CORES=8`` in a
new clone of commit a8dba38 with an empty ``build/``: the whole flow from
synthesis, since the row fix of commit 93772e5 changes the floorplan, then the
extraction of the routed database, the timing ECO, the extraction of the ECO
database (``make final-parasitics``) and the full sign-off run with
``--record``, with the own checks and the hand-off views beside it.

Flow and ECO
============

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 5 min
     - 182,918 cells, 2,537,744 um2 with ABC's buffers
   * - floorplan, macros, rows, grid
     - 2 min
     - the rows over the capture bank 3 SRAM are cut (no ODB-0386)
   * - global placement, repair, detailed placement
     - 19 min
     -
   * - clock tree, hold repair
     - 8 min
     -
   * - global route with repair
     - 12 min
     - no overflow; Metal2 60.66%, Metal3 53.82%, Metal4 16.14%, Metal5
       11.90%; setup after repair +0.016 ns with global-route parasitics
   * - detailed route, one antenna round
     - 48 min
     - 0 violations, 0 antenna violations
   * - finish, GDS, the sign-off extraction of the routed database
     - 18 min
     - ``func`` setup -0.32 ns at the slow corner in that extraction
   * - ECO (repair, incremental route, fill), report and GDS
     - 29 min
     - 23 buffers on 61 nets for 44 slew, 7 fanout and 10 capacitance
       violations; 14 nets buffered by ``slew_buffers``; eight clock nets of
       16 loads split; 6 cells resized and 3 pin swaps for setup (-0.294 to
       +0.081 ns against a 0.05 ns margin); 9 hold buffers; 1,212 nets
       routed again to 0 violations, 0 antenna violations; ``rail_trim`` cut
       no Metal1 supply shape, since no row crosses an SRAM any more

The flow took 1 h 47 min from synthesis to the GDS on 14 threads, and the
sign-off run started 2 h 25 min after the clone. It ended ``SIGNOFF FAIL
slss (not signed off): 28 passed; failed: electrical; not applicable:
frozen, rebuilt, levels, faults, record`` 3 h 59 min later, ``drc`` being
the last check to end.

Sign-off
========

.. list-table:: Sign-off of the ECO database, slow corner unless named
   :header-rows: 1

   * - check
     - result
     - the tool's finding or figure
   * - ``electrical``
     - fail, 17 of 19
     - "slew/func/slow_1p08V_125C: 4 pins over; worst _331376_/B1 2.597 ns
       (at most 2.507), _331374_/Y 2.595 ns (at most 2.507)", the same in
       ``shift``; the other two pins are ``_331264_/Y`` and
       ``_331266_/B1`` at 2.549 and 2.551 ns
   * - ``slack``
     - pass, 42 of 42
     - ``func`` setup +0.029 ns at the slow corner; hold at least 0.030 ns
       (fast corner, both modes)
   * - ``lvs``, ``routing``, ``parasitics``
     - pass, 13, 6 and 3 items
     - no open net, no fault at any SRAM's edge
   * - ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
       ``crossings``, ``corners``, ``grid``, ``ir``, ``power``,
       ``placement``, ``antenna``, ``macros``, ``equiv``, ``structure``,
       ``size``, ``gatesim``, ``bench``, ``coverage``, ``rtl``,
       ``mutants``, ``design``, ``lock``
     - pass
     - ``mutants`` 93.3% and 85% with the five survivors that doc/verification.rst
       lists; coverage 98.75% of lines and 97.94% of branches; 109,971
       cells placed, 72.32 mW
   * - ``drc``
     - pass, 3 of 3, 14,362 s
     - "black boxes, not checked inside" for the four SRAM masters, and
       "density was not checked"; the faults of run 019 over the capture
       bank 3 SRAM are gone with its rows
   * - ``goals``
     - pass, 3 of 3
     - die area 3,846,247 um2, search 59.984 cycles a sample, result
       latency 6,272 cycles
   * - ``record``
     - not applicable
     - "19 figures were written to runs/signoff.csv, not compared"

Own checks on the ECO database (``make own-checks`` with the extraction of
``make final-parasitics``): floorplan 7 items pass; insertion 2.341 ns,
``clk_core`` skew 0.411 ns, ``clk_rx`` skew 0.071 ns, gate arrival window
0.023 ns, ``clk_axi`` mean offset 0.150 ns; 4 checked enables in ``func`` and
4 in ``shift``; idle ratio 9.69% (standard cells 9.399 mW idle from 1,455,728
to 1,559,888 ns against 96.970 mW at full load from 1,350,318 to 1,401,208
ns); reset state known from cycle 4 on the final netlist; scan shift through
all eight chains (11,326 flip-flops) with its self-test; the five directed
bench runs on the final netlist. All pass.

Diagnosis
=========

The two nets are capture multiplexer nets of the same kind as those that
``flow/slew_buffers.tcl`` buffers, each a single ``sg13g2_o21ai_1`` driving
one ``sg13g2_o21ai_1`` about 470 um away. The sign-off extraction of the
routed database, which the ECO reads, put them under the limit, at 2.046 and
2.380 ns, so ``slew_buffers`` left them, and ``repair_design``, given a 20%
margin, did not take them either. In the extraction of the ECO database they
read 2.595 and 2.549 ns: neither cell changed, so the added load comes from
the nets that the ECO routed again beside them.

Fix
===

Commit 5fac16c: ``slew_buffers`` takes every net from 80% of the library's
limit (2.006 ns), the same margin that ``repair_design`` has. Run 024 is that
ECO on this run's routed database.

====================================================
024 The ECO with slew buffers from 80% of the limit
====================================================

Run 024 is the ECO of commit 5fac16c on run 023's routed database, with the
sign-off command's extraction of that database (``make layout-parasitics`` of
run 023), on 6 threads: ``flow/slew_buffers.tcl`` buffers every net from
80% of the library's slew limit (2.006 ns) where it took only those over the
limit (2.507 ns). Sign-off then ran on the ECO database from a checkout of
the same commit, every check but ``drc`` and the checks of the RTL alone
(``bench``, ``coverage``, ``rtl``, ``mutants``), which run 023 passed on the
same RTL.

ECO
===

The repair took the same steps as in run 023 (23 buffers on 61 nets from
``repair_design``, eight clock nets of 16 loads split, 6 cells resized and 3
pin swaps for setup, 9 hold buffers), but ``slew_buffers`` buffered 27 nets
where it had buffered 14. 1,264 nets were routed again, to 0 violations
after one antenna round.

.. list-table:: Slew at the slow corner in the sign-off extraction of the ECO database
   :header-rows: 1

   * - pin
     - run 023
     - run 024
   * - ``_331376_/B1``
     - 2.597 ns
     - under the limit
   * - ``_331266_/B1``
     - 2.551 ns
     - under the limit
   * - worst pin of the block
     - ``_331376_/B1``, -0.089 ns
     - ``u_capture.g_bank[0].u_sram.u_macro/A_ADDR[3]``, 0.562 ns against
       0.595, +0.033 ns

Sign-off
========

``electrical`` passed 19 of 19 items, ``slack`` 42 of 42: ``func`` setup
+0.029 ns at the slow corner, as in run 023, and hold at least 0.013 ns at
the fast corner. ``lvs`` (13 of 13), ``routing`` (6 of 6), ``parasitics``,
``clocks`` (16 of 16), ``sdc``, ``constrained``, ``exceptions``,
``crossings``, ``corners``, ``grid``, ``ir`` (0.13%, 1.60 mV), ``power``
(72.32 mW), ``placement``, ``antenna``, ``macros``, ``structure``,
``design`` and ``lock`` passed: 20 checks. 109,991 cells are placed.

Three checks stopped on the checkout rather than the database, since the
checkout had no synthesized netlist (``files.synth: there is no file
build/slss/results/1_synth.v``): ``size`` and ``equiv`` at once, and
``gatesim`` on its one item that simulates that netlist, while its 12 items
on the layout's netlist passed. With run 023's netlist linked in, ``size``
(86,417 logic cells, 11,362 registers) and ``equiv`` (6 of 6) passed in a run
of their own, and ``gatesim`` passed 24 of 24 items in another. ``goals`` failed on the two bench figures, since ``bench`` was
not run; its die-area goal passed (3,846,247 um2).

Own checks on this database with the extraction of run 024: clock figures
(insertion 2.341 ns, ``clk_core`` skew 0.411 ns, ``clk_rx`` skew 0.070 ns,
gate window 23 ps, ``clk_axi`` offset 0.150 ns), floorplan (64.29% as
placed), gate enables (4 in ``func``, 4 in ``shift``), idle ratio 9.69%
(9.400 mW idle against 96.972 mW at full load), reset state on the final
netlist, scan shift through all eight chains with its self-test, and the five
directed bench runs on the final netlist pass. ``drc`` was not run on this
database.

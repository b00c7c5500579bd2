=====================================================
020 The timing ECO with its three causes fixed
=====================================================

Run 020 is the ECO stage of commit 167f695 on run 019's routed database, with
the sign-off command's extraction of that database (run 019's
``build/signoff/layout``), on 6 threads. It differs from run 019's ECO in
three ways, one for each cause that run 019 showed:

* the trunk and zone feed nets are cleared and routed again with the nets
  that the repair touched, instead of keeping their wires (commit 5dc6e69);
* ``flow/slew_buffers.tcl`` puts an sg13g2_buf_8 beside the driver of each
  net that the extraction still shows over the slew limit after
  ``repair_design`` (commit dbbd860);
* ``flow/rail_trim.tcl`` cuts back the Metal1 supply shapes that cross an
  SRAM (commit 167f695).

The ECO was run by hand with the ``make eco`` recipe's two commands, reading
run 019's ``build/slss`` and writing a folder of its own, because run 019's
routed database predates commit 93772e5, which changes the rows and so the
whole flow from the floorplan on. Two earlier trials, with the first fix
alone and with the first two, were stopped once the third cause was found.

.. list-table:: ECO steps (slow corner, sign-off extraction of the routed database)
   :header-rows: 1

   * - step
     - run 019
     - run 020
   * - worst ``func`` setup slack read
     - -0.10 ns, -0.44 ns in all
     - the same
   * - ``repair_design``
     - 28 buffers on 59 nets (47 slew, 6 fanout and 6 capacitance
       violations)
     - the same
   * - slew buffers
     -
     - 13 nets: 12 capture read multiplexer nets from sg13g2_o21ai_1 drivers
       and one SRAM address net
   * - setup and hold repair
     - 4 cells resized, 3 pin swaps (-0.114 to +0.053 ns against a 0.05 ns
       margin); 9 hold buffers
     - the same
   * - nets routed again
     - 742, trunk nets kept
     - 810, with the 14 trunk and zone feed nets
   * - detailed route
     - 0 violations, one antenna round
     - 0 violations, one antenna round (3 diodes)
   * - Metal1 supply shapes cut back
     -
     - 51, all on the capture bank 3 SRAM
   * - time
     - 30 min on 12 threads
     - 60 min on 6 threads, beside run 019's sign-off

Sign-off
========

Sign-off ran every check but ``drc``, ``mutants`` and ``record`` on the ECO
database, from a checkout of commit 167f695, on 10 jobs beside run 019's
``drc``. It ended ``SIGNOFF FAIL slss (not signed off): 26 passed; failed:
slack; not applicable: frozen, rebuilt, levels, faults; not run: mutants, drc,
record``. Its figures include 86,417 logic cells, 110,168 placed cells, line
and branch coverage of 98.75% and 97.94%, hold slack of at least 0.043 ns
(``shift``, fast corner) and 71.98 mW.

.. list-table:: Sign-off of run 020 against run 019, slow corner unless named
   :header-rows: 1

   * - check
     - run 019
     - run 020
   * - ``parasitics``
     - fail: 8 trunk and zone feed nets partial or open
     - pass
   * - ``routing``
     - fail: 8 opens, 26 minimum-area faults on those nets
     - pass, 6 of 6
   * - ``lvs``
     - fail: 26,835 points on the capture bank 3 SRAM's Metal1, 8 opens
     - pass, 13 of 13
   * - ``electrical``
     - fail: 15 pins over the slew limit, worst 3.023 ns
     - pass, 19 of 19
   * - ``slack``
     - fail: setup -0.916 ns (9 endpoints), ``func`` hold -0.003 ns,
       ``shift`` hold -0.102 ns
     - fail: setup -0.653 ns at 8 of 23,071 endpoints, 2.507 ns in all;
       hold met at every corner in both modes
   * - ``clocks``, ``grid``, ``ir``, ``crossings``, ``sdc``,
       ``constrained``, ``exceptions``, ``power``, ``placement``,
       ``corners``, ``antenna``, ``macros``, ``equiv``, ``structure``,
       ``size``, ``bench``, ``gatesim``, ``coverage``, ``rtl``, ``goals``,
       ``design``, ``lock``
     - pass
     - pass; IR drop 0.21% on VDD and 0.20% on VSS

Every one of the eight setup misses runs from a decoder add-compare-select
metric through ``fanout38470``, an sg13g2_buf_1 that the ECO's
``repair_design`` put on ``net28865`` for the fanout limit. It drives 184 fF
of routed load with a slew of 1.160 ns and a delay of 1.035 ns; the repair had
sized it without its wire. Commit 9eca51c leaves sg13g2_buf_1 and
sg13g2_buf_2 out of the ECO's choice.

Own checks on run 020 (``make own-checks``, sign-off slow SPEF): clock
figures PASS (insertion 2.364 ns, ``clk_core`` skew 0.363 ns, ``clk_rx`` skew
0.076 ns, gate window 87 ps, ``clk_axi`` offset 0.246 ns); gate enables PASS,
all eight checked (``runs/020-enable-report.txt``); idle ratio PASS, 9.62%;
floorplan PASS; reset state PASS; scan shift PASS on 8 chains.

.. image:: 020-routed.png

==============================================================
036 Post-route round with registers kept (development)
==============================================================

Run 036 rebuilt release 1.3's layout from commit 47a6697 in a clone
(``make layout-parasitics FLOW_CORES=8 CORES=8``, 80 minutes from synthesis to
the sign-off command's extraction) and ran the post-route round on it with
the round's scripts of this commit's ``flow/eco.tcl``: registers, latches and
clock gates barred from resizing (``set_dont_use`` on every sequential
master) and a setup margin of 0.15 ns. ``flow/slew_buffers.tcl`` was still
the earlier one, without its capacitance rule. Then ``make clock-wires``, the
sign-off command with ``--only parasitics,slack,clocks,electrical`` on the
round's database, and the clock and reset reports on that extraction. The
sources are release 1.3's before the D1 to D5 mends, so the run tests the
round, not the mended design. Nothing else of ``make signoff`` ran.

.. image:: 036-routed.png

Cause and fix
=============

In run 035 the round sized up registers for setup and capacitance and then
gave them their masters back, because a register's clock pin must stay where
its clock wire ends. The repair did not time that undo. Its +0.036 ns ended
as -0.076 ns at two decoder metric registers after routing, and
``u_demod.store_rd_data[15]`` kept 328.7 fF against 300. Which part of the
0.11 ns came from the undo and which from the new wires was not measured. With every
sequential master barred, no register is resized (``0 cells on clock nets
given their masters back``), the repair buffers or sizes other cells, and the
larger margin covers the difference between the estimate of the new wires and
their extraction.

The routed database was identical in its clock figures to run 035's (the
same sources and flow), and detailed routing ended with 0 violations (20,213
after the first iteration, 0 after the seventh, 158 to 0 in the antenna
repair's pass).

Round
=====

::

  eco: 2285 clock nets held, 14609 cells on them, 2979 of them marked do not touch
  worst slack max -0.18                 (routed database, sign-off extraction)
  [INFO RSZ-0038] Inserted 35 buffers in 70 nets.
  [INFO RSZ-0051] Resized 18 instances: 18 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0032] Inserted 3 hold buffers.
  eco: 0 cells on clock nets given their masters back
  worst slack max 0.16                  (the repair's own estimate)
  eco: new cells clear of wires after 5 passes, 23113 blockages, 34 s
  eco: 192 nets to route, 84 cells placed
  eco_route: round 1, routing took 6 min
  eco_route: round 2, routing took 7 min
  eco_route: round 2 is clean
  clock_wires: PASS: 2285 clock nets with 16898 pins, 31980 wire segments,
    37788 vias and 292508 um of wire, the same in build/slss/results/6_final.odb
    and build/slss_eco/results/6_final.odb

Sign-off checks on the round's database::

  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  figures: period_ns=8.68 setup_slack_ns=0.027143 hold_slack_ns=0.053644

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 035 round
     - run 036 round
     - target
   * - setup, ``func``, slow corner
     - -0.076 ns (2 endpoints)
     - +0.027 ns
     - no negative slack
   * - hold, fast corner
     - +0.054 ns
     - +0.054 ns
     - no negative slack
   * - slew, capacitance, fanout
     - 1 capacitance miss
     - none (19 of 19)
     - none
   * - ``clk_core`` insertion / skew
     - 2.399 / 0.386 ns
     - 2.399 / 0.386 ns
     - 2.45 / 0.45 ns
   * - gate window, ``clk_rx`` skew
     - 62 ps, 0.075 ns
     - 62 ps, 0.075 ns
     - 150 ps, 0.5 ns
   * - core reset transitions
     - 0.136 to 0.233 ns
     - 0.136 to 0.233 ns
     - 0.5 ns
   * - routing rounds to clean
     - 3 (second attempt)
     - 2
     -

Not checked
===========

The estimate of the repair read +0.16 ns and the extraction +0.027 ns, so
the 0.15 ns margin is nearly used up. OpenROAD's own report after the repair
still showed the register output at 320 fF against 300, which the sign-off
extraction of the routed nets passed; the capacitance rule added to
``flow/slew_buffers.tcl`` after this run has not run on a database. The
report also counts each antenna diode on a reset buffer's net as fanout (16
against 8), which the sign-off command counts as capacitance only. DRC, LVS,
the bench on the netlist and every other check of ``make signoff`` did not
run.

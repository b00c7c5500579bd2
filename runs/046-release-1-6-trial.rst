==========================================================
046 Release 1.6, trial of the head's design (not a release)
==========================================================

Run 046 is ``make signoff FLOW_CORES=12 CORES=12 RUN=046`` in a clean clone
of commit bc31cb1 (``capture``'s ``store_start`` as the oldest index that
the store holds) with an empty ``build/``, beside the locked limits, started
at 11:19 UTC on 27 December with no ``RECORD``. It is a trial of the design
that release 1.6 will hold, with the flow's thread count that its release
run is to use. It is not a release run: the tree stage stopped, and the
build went on at a later commit.

.. image:: 046-routed.png

The picture is drawn from the flow's GDS of the routed database
(``build/slss/results/6_final.gds``, before the post-route rounds) by
``scripts/layout_picture.py``.

Flow
====

Synthesis, floorplan and placement took 16 minutes. The tree stage then
stopped::

  Error: cts.tcl, 90 balance: flow/balance_offsets.tcl gives no offset for the root clock_ungated_far_5

This placement splits the ungated sinks into six far subtrees, where runs
037 and 038, which the offset table was made from, had five. Commit 332fb7a
gives a far root that the table does not name the far roots' mean offset.
The clone was brought to that commit, whose ``rtl/`` and
``flow/config.mk`` are those of bc31cb1, and the same ``make signoff``
went on from the placed database at 12:21 UTC::

  balance: clock_ungated_far_5 takes the far roots' offset -0.128 ns
  balance: clk_search_tree_zone_search_1 takes zone place 1's offset -0.268 ns
  balance: target 2.190 ns, the corrected mean of clk_demod_tree
  rx_balance: clk_core mean 2.349 ns, clk_rx mean 1.438 ns after 5 buffers, target 1.449 ns

``clock_ungated_far_5`` holds 51 sinks. The tree stage took 9 minutes,
global route 9 and detailed routing 36. Global route ended with no
overflow, and detailed routing with 0 violations.

SHA-256 of the databases, for the release run to compare (its placement is
made at the same RTL and thread count):

- ``build/slss/results/3_place.odb``:
  ``7a417b23e1c459e7d2d836566946fe35c7f76759c42aa4c8b582e29387eb2e16``
- ``build/slss/results/4_cts.odb``:
  ``4f69a318340a2bc5e672f2b75675a2831288035ae8502ad8fb67c79cc15a0484``
- ``build/slss/results/5_route.odb``:
  ``0ad45445fe1a27178433b9ab0d313ee920818123a88b87a3b39790061b3e3b15``
- ``build/slss/results/6_final.odb``:
  ``fd8361f2808a3e7cbc6ad534d65765c179dd030859f0e6e91f44391f7859f5fa``

Post-route rounds
=================

The first round read the sign-off command's extraction of the routed
database::

  eco: input setup -0.115 ns, hold 0.006 ns, 32 slew and 4 capacitance misses, 0 nets over the fanout limit without diodes, 0 nets with routing violations
  eco: 191 nets to route, 91 cells placed

Its estimate after repair was setup +0.25 ns and hold +0.05 ns. Its
routing was clean in the fourth of its five routing rounds: the rounds
left 7, 2, 3 and 0 design-rule faults of their own, Metal2 and Metal3
shorts around x 1,900 to 1,990 um and y 1,028 to 1,114 um, where the feed
of ``clock_ungated_far_5`` runs.

The second round read the sign-off command's extraction of the first
round's database and changed nothing::

  eco: input setup 0.054 ns, hold 0.033 ns, 0 slew and 0 capacitance misses, 0 nets over the fanout limit without diodes, 0 nets with routing violations
  eco: the input meets every target; the round changes nothing

Sign-off command
================

The sign-off command's run on the second round's database (equal to the
first round's) started at 14:13 UTC. By 14:34 UTC, when the session's
results had to be committed, these checks had passed: ``lock`` (2 of 2),
``design`` (14 of 14), ``size``, ``structure``, ``antenna``, ``bench`` (18
of 18, with ``test=store_resume``), ``placement``, ``equiv`` (6 of 6),
``grid`` (7 of 7), ``coverage``, ``crossings`` (11 of 11), ``parasitics``,
``electrical`` (19 of 19), ``slack`` (42 of 42), ``corners`` (12 of 12),
``exceptions``, ``constrained`` (19 of 19), ``clocks`` (16 of 16), ``sdc``
(25 of 25) and ``macros`` (19 of 19). ``routing``, ``power``, ``ir``,
``mutants``, ``lvs``, ``gatesim``, ``rtl``, ``drc`` and ``goals`` had not
reported, so the run gave no verdict and wrote no figures.

The sign-off command's timing reports read worst setup slack +0.054 ns
(``func``, slow corner) and worst hold slack +0.033 ns (fast corner, both
modes).

Own checks
==========

These had passed on the sign-off extraction of the second round's
database by then: ``clk_core`` insertion 2.363 ns and skew 0.348 ns,
``clk_rx`` skew 0.014 ns, gate window 41 ps, ``clk_axi`` mean offset
0.162 ns, core reset 0.150 to 0.163 ns, 4 and 4 gate enables, the
floorplan's keep-out, utilization (52.41%), macros and spare cells (104
groups, 1,456 spare cells, 1.27% of 114,628 placed, farthest row point
144.0 um), and ``make clock-wires`` on 2,460 clock nets (300,134 um of
wire).
The idle ratio, the reset-state check, the scan shift, the netlist bench
and the views' checks had not reported. A ``make mutants`` run at the head
before the run caught 29 of 30 and 17 of 20, with the four survivors that
doc/verification.rst lists.

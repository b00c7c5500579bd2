==============================================================
030 Release 1.2 ECO on run 029's database (development)
==============================================================

Run 030 develops the metal-only change of release 1.2 on the hold round's
database of run 029 (``build/slss_hold/results/6_final.odb``), which is byte
for byte the one that a clean ``make signoff`` of release 1.1 rebuilds. Each
attempt is ``make eco-route ECO_THREADS=10`` (the edit, the routing rounds,
the splice, the router's rule check and the flow's final report and GDS),
then ``signoff run signoff/slss_eco.toml --only ...`` on the result. It is
not a clean checkout and not a full sign-off run: the design-rule deck, LVS,
gate-level simulation, the RTL comparison and the IR check did not run on
the final attempt's database, and no figure was recorded.

.. image:: 030-routed.png

Change
======

``eco/overrun.py`` checks that the start database is release 1.1's by the
logic that synthesis built around each tapped net, then connects 13 spare
cells:

.. list-table::
   :header-rows: 1

   * - group (tree)
     - cells
     - function
   * - 48 (search)
     - ``dfrbpq_0``, ``nor2_0``, ``a21o_0``
     - ``busy``, set by ``evaluate`` and cleared by ``decide`` or ``flush``;
       release 1.1's synthesis had removed it, since only the
       ``sample_spacing`` assertion read it
   * - 34 (search)
     - ``nand2_0``, ``buf_0``
     - ``busy`` and ``search_valid`` at the latter's source, and the drive of
       the 280 um run to group 35
   * - 35 (ungated)
     - ``nor2_0``, ``nor2_1``, ``inv_1``, ``inv_2``
     - ``overrun_seen`` (after a gated edge of the search region), the new
       ``stream_break`` and its complement
   * - 36 (ungated)
     - ``dfrbpq_1``, ``inv_0``, ``o21ai_0``, ``a21o_0``
     - ``SEARCH_OVERRUN`` with its set and clear, and its term in the read
       mux of ``s_axi_rdata[6]``

The two flip-flops take the resynthesised netlist's register names. 37 nets
are touched: 13 new, 12 existing nets that gain or lose a pin and 12 spare
tie nets.

Routing
=======

``eco/route.py`` reads the edited DEF in a scratch session and turns every
other routed net into a special net whose wires, vias and patches are
special shapes. Patches are not returned by the wire path iterator, so they
are read from the wire's own calls; the first attempts left the 174,203
patches of the held nets out, and the router then drew a short across one of
them. The touched nets are routed on Metal2 to Metal5 with the flow's
adjustments, layer jumpers for antennas, and 16 detailed-route passes.

Held as single rectangles, a wire's end reads as a line end where its via pad
widens it in the real layout, so the router reports a few spacing faults
against held shapes that the spliced database does not have (3 to 6 in every
attempt), and it missed one short and one spacing fault that the spliced
database does have. The router's own rule check (``drt::check_drc``) around
each spliced net on the real database, in a session of its own, is therefore
the gate: a fault that names a touched net fails the round, and its box,
widened by 0.6 um, is blocked for the new wiring in the next round. Four
faults of ``trunk_search_net_0`` that touch no changed net are reported and
left; release 1.1's design-rule deck passes that net. A first version read
each report in the session that wrote it, saw empty files, and passed a
real fault.

Attempts
========

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - a
     - the overrun term in group 48 on the copy of ``search_valid`` nearest
       the group; the read term on ``_150745_``
     - routing clean in round 1. ``frozen`` failed only on the two renamed
       flip-flops (now under ``except``); ``electrical`` failed fanout on
       three buffers whose copy took a ninth load; ``slack`` failed setup by
       -1.748 ns, ``dec_valid`` through four buffers of ``search_valid``'s
       tree and 560 um of new wire into the abort and accept cone (253
       endpoints). ``equiv``, ``lvs``, ``antenna``, ``coverage``,
       ``crossings``, ``grid`` and ``macros`` passed
   * - b
     - the overrun term in group 34 at ``search_valid``'s source, ``busy``
       crossing instead; copies below the fanout limit of 8; inverter of
       size 4 for the break
     - three routing rounds ended in shorts at the output pin of
       ``_228068_``, the driver of ``_150745_``, under held Metal2
   * - c
     - the read term on the read mux's other OR, ``_150758_``
     - routing clean in round 1; ``frozen`` (10 of 10), ``equiv``,
       ``slack`` (42 of 42: setup +0.058 ns, hold +0.052 ns, as run 029),
       ``antenna``, ``bench`` pass; ``electrical`` failed fanout on
       ``place34802``, the reset net that the busy flip-flop joined
   * - d
     - the reset taken from a net below the fanout limit
     - routing clean in round 1 (5 router faults against held shapes, none
       in the spliced database); every check below

Attempt d
=========

``make eco-route``: the edit, one routing round with 37 nets routed (5,289 um
of wire), the splice with every net read back unchanged, the rule check
(``eco_faults: 0 design-rule faults around the spliced nets, 0 nets over an
antenna ratio``), the flow's final report and the GDS, in about 16 minutes on
10 threads.

The change view (``make eco-view``)::

   handoff_eco: PASS: 13 spare cells used (groups 34, 35, 36, 48), 42 pins
   moved, 37 nets connected or disconnected, 37 routed again, no clock or
   supply net, layers Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2,
   Via3, Via4

``signoff run signoff/slss_eco.toml -j 8 --only lock,design,bench,size,
structure,equiv,frozen,placement,routing,antenna,parasitics,corners,slack,
electrical,clocks,crossings,goals,lvs,gatesim``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        18 of 18 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  frozen       10 of 10 items passed
           note: placement: frozen.except allows 2 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed, 720 s
   PASS  lvs          13 of 13 items passed, 995 s
   PASS  gatesim      24 of 24 items passed, 1445 s
   FAIL  goals        6 of 8 items passed
           fail cells_added: 2 (at most 0)
           fail cells_removed: 2 (at most 0)

The two goal misses are the renamed flip-flops, which the frozen figures
count as a register added and a spare removed. Each bound is now 2, with
that reason in ``signoff/slss_eco.toml``; the change view, which tells a
rename by its ``spare_origin`` and fails on any other added or removed cell,
found 384,563 instances in both databases and 2 renamed. A run of
``frozen,goals`` with those bounds passed ``frozen`` (10 of 10) and the five
goals on its figures (``cells_added`` 2, ``cells_removed`` 2,
``cells_resized``, ``cells_moved`` and ``nets_rerouted`` 37); the three
locked goals read figures of checks that that run left out, and passed in
the run above.

Own checks on the database, with the extraction of that run:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 (run 029)
     - release 1.2 (run 030, attempt d)
   * - floorplan
     - 8 items pass, 1,456 spares
     - 8 items pass, 13 spares used in groups 34, 35, 36 and 48, 1,443 left
   * - insertion delay, ``clk_core``
     - 2.473 ns
     - 2.473 ns
   * - skew, ``clk_core``
     - 0.554 ns
     - 0.553 ns
   * - skew, ``clk_rx``
     - 0.164 ns
     - 0.164 ns
   * - gate window
     - 28 ps
     - 28 ps
   * - ``clk_axi`` offset
     - 0.093 ns
     - 0.092 ns
   * - enables checked
     - 4 and 4
     - 4 and 4
   * - idle ratio
     - 9.72%
     - 9.72% (9.577 mW idle)
   * - reset check on the netlist
     - PASS
     - PASS
   * - scan shift, eight chains
     - 11,326 flip-flops, PASS
     - 11,326 flip-flops, PASS (the two new flip-flops are in no chain)
   * - setup, ``func``, slow corner
     - +0.058 ns
     - +0.058 ns
   * - hold, fast corner
     - +0.052 ns
     - +0.052 ns

The netlist bench (``scripts/netlist_bench.sh`` with the patched bench) on
the ECO's netlist: ``test=stream_break`` (with the new steps) PASS in 199 s, ``registers``, ``offset_high``, ``offset_low`` and ``crc_fail`` PASS (``netlist_bench: PASS``). The same bench on release 1.1's final netlist
failed ``test=stream_break`` on the first new step (``abort after an
overflow: STATUS is 0x0000310c``, ``SEARCH_OVERRUN`` missing), and on release
1.1's RTL the removed ``sample_spacing`` assertion stopped it; run past the
assertion, the overrun steps failed on the missing bit, the missing abort
and the abort count.

Not run on this database: the design-rule deck, ``rtl``, ``ir``, ``grid``,
``power``, ``macros``, ``mutants`` and ``coverage`` (the last two ran on
the patched copy: 28 of 30 and 17 of 20 mutants caught, coverage 3 of 3
items), and the hand-off views other than the change view. No figure was
recorded. The next clean ``make signoff`` runs every check of both levels.

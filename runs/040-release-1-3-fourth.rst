===============================================================
040 Release 1.3, fourth release run (stopped at the tree stage)
===============================================================

Run 040 is `make signoff RUN=040 RECORD=--record` (8 flow threads) in a
clean clone of commit ed2de4f with an empty ``build/``, started at 10:29 UTC.
It is the first run on the fixed die of 447 rows. It stopped in the tree
stage at 10:48 UTC, so no check of the sign-off command ran::

  Error: cts.tcl, 90 balance: flow/balance_offsets.tcl gives no offset for the root clk_capture_tree_zone_capture_2

Floorplan and placement
=======================

- The die is release 1.1's, 2,236.32 x 1,719.90 um; the floorplan's starting
  utilization is 52.31% (run 039: 51.85% on its taller die).
- Global placement ended at 58.78% (run 039: 58.08%).

Tree stage
==========

``flow/zones.tcl`` numbered the clock zones in the order in which it found
them, region by region. On this placement 15 search registers lie in the
northern western pocket, at least the 8 that make a zone, so a search zone
came first and every later zone took the next number::

  zones: zone_search_0, 15 registers of search from (15.36 784.80) to (492.00 937.44), mouth at (442.00 861.12)
  zones: zone_capture_1, 78 registers of capture from (15.36 206.46) to (492.00 359.10), mouth at (442.00 282.78)
  zones: zone_capture_2, 139 registers of capture from (15.36 784.80) to (492.00 937.44), mouth at (442.00 861.12)
  zones: zone_demod_3, 280 registers of demod from (1744.32 152.09) to (2220.59 302.40), mouth at (1794.32 227.25)

In runs 037 to 039 the same pockets held ``zone_capture_0`` (southern
western pocket), ``zone_capture_1`` (northern western pocket),
``zone_demod_2`` (southern western pocket, 30 or 31 registers; here fewer
than 8) and ``zone_demod_3`` (the eastern pocket). The offset table names
roots, so the shifted names found no offset, and the balance stopped the
flow as it is written to.

Mend
====

Commit 1d1830b numbers a zone by its place (its mouth from west to east, then
from south to north): the southern western pocket is 0, the northern western
pocket 1 and the eastern pocket 2. The offset table's generator renames runs
037 and 038's ``zone_demod_2`` and ``zone_demod_3`` to places 0 and 2, and
writes each place's mean over the zone roots measured there, which a zone
root that the table does not name takes.

The mended tree stage ran on this run's placement in a scratch build (4
threads, 567 s). It named the zones ``zone_search_1``, ``zone_capture_0``,
``zone_capture_1`` and ``zone_demod_2``, gave ``zone_search_1`` place 1's
offset of -0.268 ns (the capture zone's, the only root measured there), and
set the target at 2.285 ns, the corrected mean of ``clk_demod_tree``.

=====================================================
022 The ECO with sg13g2_buf_4 as its weakest buffer
=====================================================

Run 022 is the ECO of commit 37ce0b3 on run 019's routed database with the
same extraction, on 10 threads: sg13g2_buf_1, sg13g2_buf_2 and the delay
cells are left out of the slew, fanout and setup repair, and the delay cells
are given back for hold repair. The repair took the same steps as in run 020
(28 buffers on 59 nets, 13 slew buffers, 4 cells resized and 3 pin swaps for
setup, 9 hold buffers, 810 nets routed again to 0 violations, 51 Metal1
supply shapes cut back), but ``fanout38470`` on the decoder net ``net28865``
is now an sg13g2_buf_4.

Sign-off ran ``parasitics``, ``slack``, ``electrical``, ``clocks`` and
``routing`` on the ECO database, from a checkout of commit 37ce0b3.

.. list-table:: Worst ``func`` setup slack at the slow corner
   :header-rows: 1

   * - run
     - cell on ``net28865``'s fanout
     - worst slack
     - endpoints that miss
   * - 020
     - sg13g2_buf_1
     - -0.653 ns
     - 8
   * - 021
     - sg13g2_dlygate4sd3_1
     - -0.783 ns
     - 10
   * - 022
     - sg13g2_buf_4
     - +0.066 ns (``clk_core``, the same decoder path)
     - 0

``slack`` passed every timing item at every corner in both modes; its one
failing item was the pending row for setup, under which nothing failed any
more (``nothing fails under the pending row slss:slack: remove the row``),
and the row is removed. ``parasitics`` (3 of 3) and ``electrical`` (19 of
19) passed, ``clocks`` 16 of 16 and ``routing`` 6 of 6. The run ended ``SIGNOFF
FAIL slss (not signed off): 4 passed; failed: slack``, the failing item being
the pending row.

The database of run 022 has not been through ``lvs``, ``drc`` or the other
checks; run 020's database, which differs from it only in the cells that the
repair chose, passed all of them but ``slack`` and ``drc`` (not run).

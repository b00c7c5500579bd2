=====================================================
021 The ECO without the two weakest buffers
=====================================================

Run 021 is run 020 with commit 9eca51c, which leaves sg13g2_buf_1 and
sg13g2_buf_2 out of the ECO's repair, on run 019's routed database with the
same extraction, on 8 threads. Sign-off ran every check but ``drc``,
``mutants``, ``rtl``, ``faults`` and ``record``.

The repair took the same steps as in run 020 but sized 8 cells up for setup
where run 020 sized 4, and for ``net28865``, the decoder net over the fanout
limit, it took the delay cell sg13g2_dlygate4sd3_1 in place of the buffer.
Setup came out worse:

.. list-table:: Slow corner, ``func``
   :header-rows: 1

   * - run
     - worst setup slack
     - endpoints
     - cell on ``net28865``'s fanout
     - its delay
   * - 020
     - -0.653 ns
     - 8
     - ``fanout38470``, sg13g2_buf_1, 184 fF
     - 1.035 ns
   * - 021
     - -0.783 ns
     - 10
     - ``fanout38470``, sg13g2_dlygate4sd3_1, 184 fF
     - 1.468 ns

``parasitics``, ``electrical`` (19 of 19), ``crossings``, ``grid``,
``antenna``, ``placement``, ``equiv``, ``structure``, ``size``, ``bench`` and
``coverage`` passed as in run 020. The cause is the same as in run 020: the
repair judges the cells that it adds with wire-load estimates, in which the
net has no wire. Commit 37ce0b3 leaves the delay cells out of the slew,
fanout and setup repair too and gives them back for hold repair, so that the
weakest cell that the repair can put on a net is sg13g2_buf_4 (run 022).

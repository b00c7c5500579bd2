===================================================
017 Stores at the die edges, judged at global route
===================================================

Run 017 placed ``slss`` on the revised floorplan (doc/flow.rst, SRAMs) at
commit 2a3a54b, from run 016's synthesized netlist, whose inputs are unchanged,
with ``FLOW_CORES=6``: the survivor store on the north edge, the DMRS and FFT
stores on the south edge beside the keep-out, the LLR store alone on the east
edge with its back to the FFT store's pins, the capture column as before with
its channel middles blocked, and the ``result_out`` registers held in three
columns at the east pins through global placement. The clock tree was built
with run 016's tree scripts and ``clk_rx`` padded at the tree stage.

The database was then judged with ``make probe`` (doc/flow.rst, Global-route
probe), which was first run on run 016's tree database for comparison. Its
global-route parasitics agree with run 016's routed and extracted figures,
where placement parasitics did not.

.. list-table:: Global-route probe, slow corner
   :header-rows: 1

   * - figure
     - run 016's floorplan (tree database)
     - run 016 routed, sign-off SPEF
     - run 017
   * - ``func`` setup
     - -2.712 ns, 188 endpoints
     - -2.59 ns, 239 endpoints
     - -0.604 ns, 25 endpoints, -5.7 ns in all
   * - ``shift`` setup
     - met
     - met
     - met (17.55 ns)
   * - overflow
     - 0
     - 0
     - 0
   * - wire length
     - 6,554,959 um
     -
     - 6,283,353 um
   * - insertion delay
     - 3.136 ns
     - 3.162 ns
     - 2.965 ns
   * - ``clk_core`` skew
     - 0.878 ns
     - 0.872 ns
     - 0.732 ns
   * - ``clk_rx``
     - 0.90 to 1.08 ns
     -
     - 1.654 to 1.727 ns
   * - gate window
     - 33 ps
     - 75 ps
     - 25 ps

Layer usage at global route (Metal2 60.2%, Metal3 53.4%, Metal4 15.9%,
Metal5 11.7%) is a little below run 016's on every layer, and the congestion
map shows no hot spot at the capture channels or round a store.

.. image:: 017-congestion.png

Run 016's floorplan under the same probe, for comparison:

.. image:: 017-congestion-run016.png

Each unit's placed registers (5th to 95th percentile of their places) show
the arrangement that the rule asks for: the search from x = 452 to 1,231 um
and y = 912 to 1,649 um in the north-west, demodulation across the middle
above the keep-out and into the FFT channel (x = 539 to 2,070 um, y = 164 to
799 um), the decoder in the east (x = 1,343 to 2,159 um, y = 523 to
1,566 um), ``result_out`` at the east pins (x = 2,149 to 2,209 um), and the
front end above the capture column beside ``rx_fifo``. In the first
placement of the new floorplan, before the ``result_out`` columns, its
registers stood at x = 1,107 to 1,327 um, y = 1,355 to 1,491 um, and each of
its output ports was driven by an sg13g2_buf_1 beside them over 900 um of
wire, pulled north by the AXI read path of the last-result registers
(review C2).

The setup miss is small enough for the repair after global routing, which
met setup at global route (+0.005 ns, 34 endpoints repaired) and put in 116
hold buffers. The clock figures were not. The latest sinks were the capture
registers at the channel mouths and in the lowest channel, fed from the
capture gate 1 mm north over a tree buffer whose net ran round the column's
east end::

   clkbuf_4_0_0_clk_capture_tree    at  140.2  801.4   (2.288 ns)
        clkbuf_5_0__f_clk_capture_tree   96.0  321.3   (2.754 ns)

Detailed routing of run 017 was started at the same time, to learn the other
routed figures early, and was stopped in its first iteration once run 018's
tree had passed the probe, so that the machine routed run 018 instead. Not
run on run 017: detailed routing to the end, extraction, sign-off.

=====================================
Pulasan-SLSS integration notes
=====================================

``slss`` is hardened as one flat block in IHP SG13G2, 2,236.32 by 1,719.90 um,
with its signal pins on three edges and its supplies on TopMetal2 straps. It
runs from ``clk_core`` at 115.2 MHz and takes ``clk_axi``, ``clk_rx`` and
``clk_scan`` as separate pins. This document gives what the top needs to
place, power, clock and time the block. The ports and registers are specified
in :doc:`interface` and the design in :doc:`plan`.

The generated tables below were written by ``make views`` from run 047's
sign-off database (``build/slss_eco/results/6_final.odb``) and its sign-off
extraction. Run 047 is a clean checkout's ``make signoff RUN=047
RECORD=--record`` at commit c993616, the full flow and its post-route
rounds. It gave SIGNOFF PASS, so commit c993616 is release 1.6. Release 1.5
(commit 8af5cb7) and release 1.4 (commit 9620f0f, run 043) hold release
1.3's design and layout (commit 230d089, run 042). Release 1.2 (commit
b8e86b2, run 031), release 1.1 (commit dc02677, run 029) and release 1.0
(commit 2e13b3c, run 026) are the previous releases. After another run the
tables are refreshed as described under `Refreshing the tables`_.

Hand-off views
==============

``make views`` writes every view from one routed database and the sign-off
command's extraction of it (``make final-parasitics``). The database, the sign-off output folder and
the run's name are make variables. Without ``VIEWS_RUN`` (or ``RUN``) the views name the run by the
checkout's commit, as ``git describe --always --dirty`` gives it. For example::

   make views VIEWS_DB=build/slss_eco/results/6_final.odb VIEWS_SIGNOFF=build/signoff/final \
       VIEWS_OUT=build/slss/views VIEWS_RUN=029

The target fails when the sign-off folder holds a run of another database.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - file
     - content
     - written by
   * - ``slss.gds``
     - layout, with the kit's SRAM cells merged
     - the flow's final stage, copied
   * - ``slss.lef``
     - abstract, pins, the footprint on OVERLAP as the outline less the
       keep-out, and obstructions that leave the keep-out free on Metal1 to
       Metal4 (see `Keep-out`_); each signal pin's antenna gate and diffusion
       areas
     - ``write_abstract_lef`` in ``scripts/handoff_liberty.tcl``, keep-out
       by ``scripts/handoff_abstract.tcl``, antenna values by
       ``scripts/handoff_antenna.tcl``
   * - ``slss_slow.lib``, ``slss_fast.lib``
     - timing models at 1.08 V, 125 C and 1.32 V, -40 C (SRAMs at -55 C), one
       corner per session, functional and shift arcs
     - ``write_timing_model`` in ``scripts/handoff_liberty.tcl``
   * - ``slss.v``, ``slss.pg.v``
     - final netlist without fill cells, and the same with supply pins
     - ``write_verilog`` in ``scripts/handoff_liberty.tcl``
   * - ``slss_slow.spef``, ``slss_fast.spef``
     - parasitics at the slow (maximum capacitance) and fast (minimum
       capacitance) corners
     - the sign-off command's extraction, copied
   * - ``slss_func_slow.sdc``, ``slss_func_fast.sdc``,
       ``slss_shift_slow.sdc``, ``slss_shift_fast.sdc``
     - the constraints of each mode with the outside latencies as numbers,
       one file per corner
     - ``scripts/handoff_sdc.tcl``
   * - ``slss_trunk_plan.rst``
     - trunk buffers, branches, gate sites and latencies
     - ``scripts/trunk_plan.tcl``
   * - ``slss_pins.rst``
     - pin map by edge, supply pins, keep-out and placement blockages
     - ``scripts/handoff_pins.tcl``
   * - ``slss_spares.rst``
     - spare cells by kind and tree, and every spare group with its clock
       tree, box and cells
     - ``scripts/handoff_spares.tcl``
   * - ``slss_axi_offset.rst``
     - slack of the paths between ``clk_core`` and ``clk_axi`` at each corner
       and the offset that the top may leave between their pins
     - ``scripts/handoff_axi_offset.tcl``

The timing models are written from the flow's constraints, which hold both
modes with ``test_mode`` and ``scan_en`` free and ``clk_scan`` exclusive with
the functional clocks. No port carries a driving cell there, because the
model would count the driver's delay into its arcs (on a clock port, into
every arc) and the top times its own drivers; with it, an input's hold
requirement would read shorter than flat timing gives. Each model is written in an
OpenROAD session with its corner alone, because with both corners loaded the
fast model takes the slow corner's delays and hides hold misses at the top.

``write_abstract_lef`` gives the pins no antenna values, so a top's antenna
check would see no gate behind an input pin. ``scripts/handoff_antenna.tcl``
adds to each signal pin the gate area of the cell inputs on its net
(``ANTENNAGATEAREA`` under oxide model ``OXIDE1``) and the diffusion area of
its drivers and diodes (``ANTENNADIFFAREA``), summed from the kit's
standard-cell and SRAM LEFs. The 22 AXI inputs that no cell reads
(``s_axi_araddr`` [1:0], ``s_axi_awaddr`` [1:0], ``s_axi_wdata`` [31:16] and
``s_axi_wstrb`` [3:2], as synthesis leaves them in run 023) get none. ``scripts/handoff_lef_check.tcl`` reads the
abstract back beside the database and fails unless every port is a pin and
every input that reaches a cell has a gate area. On run 023's abstract as
``write_abstract_lef`` leaves it, the check fails on 86 inputs without a gate
area; with the values added it passes with 86 inputs checked and 22 that
reach no cell. The metal inside the block
on each pin's net (``ANTENNAPARTIALMETALAREA``) is not written, so the top's
antenna ratio at a pin leaves out the block's own wire from the pin to its
first cell.

The constraints in ``constraints/`` take each port budget from the clock
arrival at the register nearest the mean, which a helper of the sign-off
installation finds on the routed tree. The hand-off files write that
register's early and late latency as numbers, measured on the named run at
the file's corner, with the register's name in a comment. The files need
nothing outside themselves. ``scripts/handoff_sdc_check.tcl`` reads each one
in a fresh session and compares the worst setup and hold slack of every port
with those of the original constraints. On run 047 every compared slack
agreed within 0.5 ps at both corners, 432 in ``func`` and 384 in ``shift``. Ports that no path starts
from are untimed in both, and clock ports are left out, because their slack
is that of every path of the clock.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 14 50

   * - clock
     - edge
     - period (ns)
     - uncertainty setup / hold (ns)
     - source
   * - ``clk_core``
     - north
     - 8.680
     - 0.261 / 0.050
     - chip PLL, at the middle of the north edge over the trunk's spine
   * - ``clk_axi``
     - north
     - 17.360
     - 0.521 / 0.050
     - ``clk_core`` divided by 2 at the top, edge-aligned
   * - ``clk_rx``
     - west
     - 65.104
     - 1.954 / 0.050
     - transceiver front end, with the samples, asynchronous to the others
   * - ``clk_scan``
     - north
     - 40.000
     - 1.200 / 0.050
     - scan shift only

Each functional clock enters a ``clock_mux`` that selects ``clk_scan`` while
``test_mode`` is 1. The block's timing uses a 5% derate on cell and net
delays, early and late.

``clk_axi`` is defined in the block as a clock generated from the
``clk_core`` pin, divided by two, with its rising edges on every other rising
edge of ``clk_core`` and no delay between the two pins. Paths between the two
clocks are timed as one clock, and AXI-side logic reads core-side registers
directly. The top must therefore:

* derive ``clk_axi`` from the same PLL output as ``clk_core``, by a divider
  whose output rises with a rising edge of ``clk_core``,
* deliver the rising edges of the two clocks to their pins at the same time,
  at both corners, because any offset between the pins adds to the paths
  between the two clocks as skew.

Inside the block the ``clk_axi`` registers are balanced to the mean latency
of ``clk_core``. The block's sign-off assumes no offset between the pins. An
offset moves the paths between the two clocks: with ``clk_axi`` later by d,
paths from ``clk_core`` to ``clk_axi`` gain d of setup slack and lose d of
hold slack, and paths from ``clk_axi`` to ``clk_core`` the other way round.
``scripts/handoff_axi_offset.tcl`` (part of ``make views``) takes the worst
slack of each kind at each corner, each corner in a session of its own, and
gives the offset that the top may leave between the rising edges at the two
pins, on top of the constraints' clock uncertainty:

.. begin generated slss_axi_offset.rst: Paths between clk_core and clk_axi, Offset of the clk_axi pin

Generated by ``scripts/handoff_axi_offset.tcl`` from run 047:

.. table:: Paths between clk_core and clk_axi

   ===============  ===================  =====  ========  =========================================
   corner           paths                check  slack_ns  endpoint
   ===============  ===================  =====  ========  =========================================
   slow_1p08V_125C  clk_core to clk_axi  setup  3.410     u_axi_slave.s_axi_rdata[15]$_DFFE_PN0P_/D
   slow_1p08V_125C  clk_core to clk_axi  hold   0.411     u_axi_slave.s_axi_rdata[29]$_DFFE_PN0P_/D
   slow_1p08V_125C  clk_axi to clk_core  setup  3.097     scan_out[6]
   slow_1p08V_125C  clk_axi to clk_core  hold   0.726     u_sequencer.threshold_sample[3]$_DFF_P_/D
   fast_1p32V_m40C  clk_core to clk_axi  setup  4.117     u_axi_slave.write_word[7]$_DFFE_PP_/SCD
   fast_1p32V_m40C  clk_core to clk_axi  hold   0.184     u_axi_slave.s_axi_rdata[29]$_DFFE_PN0P_/D
   fast_1p32V_m40C  clk_axi to clk_core  setup  4.315     scan_out[6]
   fast_1p32V_m40C  clk_axi to clk_core  hold   0.196     u_sequencer.threshold_sample[3]$_DFF_P_/D
   ===============  ===================  =====  ========  =========================================

.. table:: Offset of the clk_axi pin

   =============================  ==========
   direction                      allowed_ns
   =============================  ==========
   clk_axi later than clk_core    0.184
   clk_axi earlier than clk_core  0.196
   =============================  ==========

.. end generated

Hold at the fast corner bounds the offset in both directions. The worst
paths from ``clk_core`` to ``clk_axi`` end at a scan data input where a chain
passes from one domain to the other, which sign-off times in ``func`` as
well; the worst setup path from ``clk_axi`` ends at ``scan_out[6]``, whose
budget counts from the ``clk_core`` mean. The script fails when a session
finds no path of a kind or a slack is negative; given the ``shift``
constraints, which define neither clock, it stops with STA-0511.

``clk_rx`` arrives with the samples, and the ``rx_`` budget is taken against
the ``clk_rx`` pin. A sample is valid from 29.3 ns after a rising edge of
``clk_rx`` at the pin until 2.0 ns after the next one. Hold binds at the slow
corner there, so the block keeps its ``clk_rx`` latency, port driver and
mux included, under 1.8 ns at the slow corner (1.363 ns at the latest
register in run 047). The top keeps the
data-to-clock skew at the west pins inside the budget and adds no delay to
``clk_rx`` alone. In run 047 the ``clk_rx`` pin stands among the ``rx_data``
pins on the west edge (see `Pin map`_), and the top's routes to the two must
match in delay.

``clk_scan`` runs only during scan shift. In ``shift`` every register runs on
it and every port is budgeted at 40% of its period against its mean arrival.

Latencies
---------

Port budgets count from the mean clock arrival at the block's registers, so
the top balances the clock of each register that talks to the block to the
block's mean latency of that clock, counted from the block's clock pin.
Latencies are late rising-edge arrivals from the clock pin with the 5% late
derate. In ``shift`` the rows give ``clk_scan`` at the registers of each
functional root.

.. begin generated slss_trunk_plan.rst: Clock latencies by mode

Generated by ``scripts/trunk_plan.tcl`` from run 047:

.. table:: Clock latencies by mode

   =====  ========  ========  =====  =============  =========  ===========  =============  =========  ===========
   mode   clock     root      sinks  slow_earliest  slow_mean  slow_latest  fast_earliest  fast_mean  fast_latest
   =====  ========  ========  =====  =============  =========  ===========  =============  =========  ===========
   func   clk_core  clk_core  11433  2.016          2.233      2.363        0.888          1.005      1.084
   func   clk_axi   clk_axi   123    2.373          2.394      2.448        0.969          0.985      1.000
   func   clk_rx    clk_rx    237    1.348          1.358      1.363        0.565          0.573      0.577
   shift  clk_scan  clk_core  11433  2.363          2.580      2.711        1.006          1.122      1.201
   shift  clk_scan  clk_axi   123    2.503          2.524      2.578        1.021          1.037      1.052
   shift  clk_scan  clk_rx    237    1.715          1.725      1.729        0.720          0.728      0.732
   =====  ========  ========  =====  =============  =========  ===========  =============  =========  ===========

.. end generated

The hand-off SDC files give, for each clock with a mean-referenced budget,
the early and late latency of the register nearest the mean. Run 047:

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - slow early / late (ns)
     - fast early / late (ns)
   * - ``clk_core``
     - func
     - 2.0152 / 2.2327
     - 0.9080 / 1.0049
   * - ``clk_axi``
     - func
     - 2.1590 / 2.3943
     - 0.8912 / 0.9871
   * - ``clk_rx``
     - func
     - 1.2220 / 1.3581
     - 0.5156 / 0.5728
   * - ``clk_scan``
     - shift
     - 2.3135 / 2.5624
     - 1.0063 / 1.1135

Clock trunk
-----------

The ``clk_core`` trunk runs from the root mux under the north pin down a
spine to a branch point at the die centre, and from there on five branches of
equal planned length to the four regional gates and the ungated tap. The
trunk nets carry a non-default rule of double width and double spacing. The
tables give each buffer's place and the arrival at its output in ``func``,
and each branch's length as the Manhattan distance through its buffers'
centres from the branch point. Each gated branch has one buffer stage and
about 1,200 to 1,220 um of wire; a shorter branch places its first buffer
off the axis, so that the four gates' clock pins arrive within 41 ps at the
slow corner in run 047. The ungated branch is 497.58 um long in run 047, and
its subtrees are balanced to the regions' mean at the tree stage.

.. begin generated slss_trunk_plan.rst: Trunk buffers, Spine and branches, Regional gates, Regions of clk_core in func

Generated by ``scripts/trunk_plan.tcl`` from run 047:

.. table:: Trunk buffers

   ===================  =============  =======  =======  ===================  =======  =======
   buffer               cell           x_um     y_um     drives               slow_ns  fast_ns
   ===================  =============  =======  =======  ===================  =======  =======
   trunk_spine_0        sg13g2_buf_16  1124.40  1683.99  trunk_spine          0.371    0.149
   trunk_spine_1        sg13g2_buf_16  1118.16  848.61   trunk_branch_point   0.562    0.237
   trunk_capture_0      sg13g2_buf_16  1118.16  871.29   trunk_capture_net_0  0.722    0.305
   trunk_capture_1      sg13g2_buf_16  348.24   1279.53  trunk_capture_tap    0.982    0.455
   trunk_capture_gated  sg13g2_buf_16  366.00   1275.75  clk_capture_tree     1.363    0.618
   trunk_decoder_0      sg13g2_buf_16  1032.72  867.51   trunk_decoder_net_0  0.734    0.313
   trunk_decoder_1      sg13g2_buf_16  1808.88  1192.59  trunk_decoder_tap    0.952    0.436
   trunk_decoder_gated  sg13g2_buf_16  1808.88  1200.15  clk_decoder_tree     1.310    0.591
   trunk_demod_0        sg13g2_buf_16  837.84   867.51   trunk_demod_net_0    0.734    0.317
   trunk_demod_1        sg13g2_buf_16  1402.80  515.97   trunk_demod_tap      0.941    0.434
   trunk_demod_gated    sg13g2_buf_16  1397.52  512.19   clk_demod_tree       1.332    0.600
   trunk_search_0       sg13g2_buf_16  1363.44  871.29   trunk_search_net_0   0.729    0.313
   trunk_search_1       sg13g2_buf_16  815.76   1256.85  trunk_search_tap     0.949    0.440
   trunk_search_gated   sg13g2_buf_16  832.56   1253.07  clk_search_tree      1.328    0.602
   trunk_ungated_0      sg13g2_buf_16  1118.16  852.39   trunk_ungated_net_0  0.717    0.303
   trunk_ungated_1      sg13g2_buf_16  1483.44  980.91   clock_ungated        0.902    0.393
   ===================  =============  =======  =======  ===================  =======  =======

.. table:: Spine and branches

   =======  =========  ================  =======  =======
   branch   length_um  end_um            slow_ns  fast_ns
   =======  =========  ================  =======  =======
   spine    841.62     1118.16, 848.61   0.562    0.237
   capture  1200.84    348.24, 1279.53   0.982    0.455
   decoder  1205.58    1808.88, 1192.59  0.952    0.436
   demod    1215.72    1402.80, 515.97   0.941    0.434
   search   1201.20    815.76, 1256.85   0.949    0.440
   ungated  497.58     1483.44, 980.91   0.902    0.393
   =======  =========  ================  =======  =======

.. table:: Regional gates

   ==============  ================  ====================================  =======  =======
   gate            centre_um         site_um                               slow_ns  fast_ns
   ==============  ================  ====================================  =======  =======
   u_gate_capture  358.32, 1283.31   341.28, 1273.86 to 372.00, 1288.98    0.982    0.456
   u_gate_decoder  1806.96, 1196.37  1802.88, 1186.92 to 1833.60, 1202.04  0.952    0.437
   u_gate_demod    1412.88, 515.97   1391.52, 510.30 to 1422.24, 525.42    0.941    0.435
   u_gate_search   825.84, 1260.63   807.84, 1251.18 to 838.56, 1266.30    0.949    0.440
   window                                                                  41 ps    21 ps
   ==============  ================  ====================================  =======  =======

.. table:: Regions of clk_core in func

   =======  =====  =============  =========  ===========  =============  =========  ===========
   region   sinks  slow_earliest  slow_mean  slow_latest  fast_earliest  fast_mean  fast_latest
   =======  =====  =============  =========  ===========  =============  =========  ===========
   capture  1405   2.123          2.246      2.363        0.946          1.007      1.079
   decoder  1998   2.016          2.181      2.267        0.898          0.991      1.065
   demod    4064   2.140          2.272      2.340        0.966          1.022      1.084
   search   3087   2.072          2.224      2.274        0.926          1.004      1.032
   ungated  879    2.035          2.180      2.342        0.888          0.956      1.010
   =======  =====  =============  =========  ===========  =============  =========  ===========

.. end generated

Resets
======

Every reset is asynchronous and active low, asserted at once and released
through a two-stage ``reset_sync`` on the clock of its own domain, so each
clock must run for a release to take effect. Each reset is held low for at
least two cycles of every clock that it resets (two ``clk_rx`` cycles for
``rst_rx_n`` and ``rst_core_n``, two ``clk_axi`` cycles for ``rst_axi_n``).

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - reset
     - edge
     - clears
   * - ``rst_core_n``
     - north
     - the search, capture, demodulation and decoder regions, the sequencer,
       the result buffer, the core side of the receive FIFO and through it
       the ``clk_rx`` side, ``STATUS``, the counters and the last result
   * - ``rst_axi_n``
     - north
     - the AXI-side registers and any pending AXI transfer
   * - ``rst_rx_n``
     - west
     - the ``clk_rx`` side of the receive FIFO, and through a synchronizer
       its core side, which stays cleared until the ``clk_rx`` side has left
       reset. The core takes it as a stream break

The resets may be asserted and released in any order and each may be used
alone. At power-up the top holds all three low while the clocks start,
releases them, and waits for the AXI readies before the first access. The
readies rise on the fifth ``clk_axi`` edge after ``rst_axi_n`` is released,
and on the third ``clk_axi`` edge after the core side has left reset, which
itself follows two ``clk_core`` edges after ``rst_core_n`` is released. A
``clk_axi`` edge that coincides with the second of those ``clk_core`` edges is
not counted. The receive FIFO's ``clk_rx`` side leaves reset on the second
``clk_rx`` edge after ``rst_rx_n`` and ``rst_core_n`` are both high. Its core
side leaves a core reset on the second ``clk_core`` edge after ``rst_core_n``
is released, and a receive reset two or three ``clk_core`` edges after the
``clk_rx`` side. The delay of each reset from its pin to its ``reset_sync`` is
bounded by 8.68 ns in the block, and the top gives it no other timing
relation. During scan shift the
three resets are held at 1.

Port budgets
============

Every input is driven by sg13g2_buf_4 in the block's constraints. Outputs
carry 10 fF and the AXI outputs 20 fF. Budgets count from the mean clock
arrival at the block's registers, except at the ``rx_`` inputs, where they
count from the ``clk_rx`` pin.

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 14 14 10 14

   * - ports
     - mode
     - clock
     - input min / max (ns)
     - output min / max (ns)
     - load (fF)
     - counted from
   * - ``rx_data``, ``rx_valid``
     - func
     - ``clk_rx``
     - 2.0 / 29.3
     -
     -
     - pin
   * - ``s_axi_*``
     - func
     - ``clk_axi``
     - 0 / 8.7
     - 0 / 8.7
     - 20
     - mean
   * - ``res_tready`` in, ``res_tdata``, ``res_tvalid``, ``res_tlast``,
       ``sf_strobe`` out
     - func
     - ``clk_core``
     - 0 / 3.5
     - 0 / 3.5
     - 10
     - mean
   * - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out
     - func
     - ``clk_core``
     - 0 / 3.472
     - 0 / 3.472
     - 10
     - mean
   * - every port but ``clk_scan``
     - shift
     - ``clk_scan``
     - 0 / 16.0
     - 0 / 16.0
     - 10, AXI 20
     - mean
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_rx_n``
     - func
     - none
     - at most 8.68 to the synchronizer
     -
     -
     -

Every AXI and result output comes from a flip-flop, and no input reaches an
output in the same cycle. The AXI budgets add up to 17.4 ns, more than the
16.84 ns that a ``clk_axi`` cycle leaves after uncertainty, so the top may
not pass an AXI output combinationally back to an AXI input of the block
within one cycle. ``res_tready`` reaches only the output registers.

Pin map
=======

Signal pins stand on the north, east and west edges, vertical ones on
Metal2 and horizontal ones on Metal3, and none on the south edge. Bus pins
are ordered by ``place_pins`` inside each group's region, so a bus is listed
with the span of its pins. Positions are pin centres in um from the die's
lower left corner.

.. begin generated slss_pins.rst: North edge, East edge, West edge

Generated by ``scripts/handoff_pins.tcl`` from run 047:

.. table:: North edge

   =============  =========  ====  ======  ==================
   port           direction  pins  layer   x_um
   =============  =========  ====  ======  ==================
   s_axi_bresp    output     2     Metal2  705.12 to 1383.84
   s_axi_rresp    output     2     Metal2  706.08 to 1379.04
   scan_out       output     8     Metal2  707.04 to 713.76
   rst_core_n     input      1     Metal2  978.72
   clk_core       input      1     Metal2  1118.40
   test_mode      input      1     Metal2  1144.80
   clk_scan       input      1     Metal2  1145.76
   clk_axi        input      1     Metal2  1146.72
   scan_in        input      8     Metal2  1307.04 to 1313.76
   scan_en        input      1     Metal2  1314.72
   s_axi_wstrb    input      4     Metal2  1315.68 to 1405.92
   s_axi_wdata    input      32    Metal2  1317.60 to 1415.52
   s_axi_awaddr   input      12    Metal2  1332.96 to 1412.64
   s_axi_araddr   input      12    Metal2  1334.88 to 1414.56
   rst_axi_n      input      1     Metal2  1336.80
   s_axi_rdata    output     32    Metal2  1339.68 to 1411.68
   s_axi_bready   input      1     Metal2  1346.40
   s_axi_arvalid  input      1     Metal2  1347.36
   s_axi_wready   output     1     Metal2  1353.12
   s_axi_bvalid   output     1     Metal2  1391.52
   s_axi_wvalid   input      1     Metal2  1392.48
   s_axi_rvalid   output     1     Metal2  1398.24
   s_axi_rready   input      1     Metal2  1401.12
   s_axi_awready  output     1     Metal2  1404.96
   s_axi_arready  output     1     Metal2  1406.88
   s_axi_awvalid  input      1     Metal2  1407.84
   =============  =========  ====  ======  ==================

.. table:: East edge

   ==========  =========  ====  ======  =================
   port        direction  pins  layer   y_um
   ==========  =========  ====  ======  =================
   res_tdata   output     64    Metal3  999.18 to 1146.18
   res_tvalid  output     1     Metal3  1099.14
   res_tready  input      1     Metal3  1133.58
   res_tlast   output     1     Metal3  1134.42
   sf_strobe   output     1     Metal3  1165.50
   ==========  =========  ====  ======  =================

.. table:: West edge

   ========  =========  ====  ======  ==================
   port      direction  pins  layer   y_um
   ========  =========  ====  ======  ==================
   rst_rx_n  input      1     Metal3  1149.54
   rx_data   input      24    Metal3  1150.38 to 1245.30
   rx_valid  input      1     Metal3  1164.66
   clk_rx    input      1     Metal3  1165.50
   ========  =========  ====  ======  ==================

.. end generated

Supplies and IR drop
====================

The block's supply pins are its TopMetal2 straps. They run east to west
across the full die width, 2.2 um wide, each net every 75.6 um with the two
nets interleaved, and each strap has a pin shape 2 um long at each end on the
die edge. The straps feed TopMetal1 straps, which carry the supply down to
the Metal1 rails of the rows and, through Metal5 straps, to the SRAMs'
Metal4 pins. The top joins every strap.

.. begin generated slss_pins.rst: Supply pins

Generated by ``scripts/handoff_pins.tcl`` from run 047:

.. table:: Supply pins

   ===  =========  ======  ==========
   net  layer      shapes  width_um
   ===  =========  ======  ==========
   VSS  TopMetal2  69      2.00, 2.20
   VDD  TopMetal2  66      2.00, 2.20
   ===  =========  ======  ==========

.. end generated

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. The block takes 1% per rail (12 mV at 1.2 V), and
the top keeps the drop from its supply to the block's TopMetal2 pins within
the remaining 2%. The block's own drop in run 047 was 0.16% on ``VDD``
(1.91 mV) and 0.12% on ``VSS`` (1.50 mV), with every TopMetal2 pin shape held
ideal and the power of the bench's workload. The figure is an estimate, because each SRAM
enters the analysis through its abstract, as supply pins without its inner
grid. A strap that the top leaves unconnected raises the block's drop.

Decoupling
----------

The rows hold 19,019 decap cells in run 047 (sg13g2_decap_8 and
sg13g2_decap_4). Run 029's 18,865 made about 0.72 nF in all, the capacitance
that the block switched in one ``clk_core`` cycle at full load in that run
(96.97 mW at 1.08 V and 115.2 MHz). The cells were placed before detailed routing where the grid
analysis shows the deepest static drop, and plain fill cells take the rest of
the rows. The top supplies any further decoupling that the chip needs.
Dynamic drop was not analysed.

Keep-out
========

The keep-out for the chip's process and temperature monitor is centred on the
south edge, a fifth of the die width by a quarter of its height. The block
places no cells in it and has no pins or other shapes there on Metal1 to
Metal4. The top may place the monitor in the box and route there on Metal1 to
Metal4 and the vias between them (Via1 to Via3). The block's Metal5 signals
and its TopMetal1 and TopMetal2 supply straps cross the box overhead, so from
Via4 up the box stays the block's, and the top must not place a Via4 there.

The abstract ``slss.lef`` describes the block's footprint on the OVERLAP layer
as the outline less the box, so a placer or overlap check of the top accepts
the monitor there. Metal1 to Metal4 are obstructed over the outline less the
box. Metal5, TopMetal1 and TopMetal2 are obstructed over the whole outline,
and Via4, TopVia1 and TopVia2 over the box. ``scripts/handoff_abstract.tcl``
takes the box from the database as the hard placement blockage on the south
edge and rewrites the obstructions that ``write_abstract_lef`` writes, before
the antenna values are added. ``scripts/handoff_lef_check.tcl`` fails unless
the OVERLAP shapes cover exactly the outline less the box, no obstruction or
pin on Metal1 to Metal4 or Via1 to Via3 lies in the box, and every layer from
Via4 to TopMetal2 is obstructed over the whole box. ``make lef-check-cases``
runs the check on small abstracts in ``tests/cases/lef/`` against a DEF that
holds the die and the box. The check must pass the good case and fail three
bad ones: the form of release 1.0, an abstract with the box also cleared from
Via4 up, and one with the whole outline on OVERLAP.

.. begin generated slss_pins.rst: Keep-out

Generated by ``scripts/handoff_pins.tcl`` from run 047:

.. table:: Keep-out

   =============  ===============  ========  =========  ==============================
   lower_left_um  upper_right_um   width_um  height_um  routing_blocked
   =============  ===============  ========  =========  ==============================
   894.24, 0.00   1342.08, 430.92  447.84    430.92     Metal1, Metal2, Metal3, Metal4
   =============  ===============  ========  =========  ==============================

.. end generated

Placement blockages
===================

Inside the outline, placement is also blocked where no unit can use the rows
from a pin edge. These blockages govern the block's own placement only, and
the abstract shows none of them. ``scripts/handoff_pins.tcl`` states the
purpose of each from the SRAMs beside it: a gap between two SRAMs' backs, the
middle of a pin channel beyond the strips that the pin registers and their
hold cells take, or a sliver between the sides of two SRAMs.

.. begin generated slss_pins.rst: Placement blockages

Generated by ``scripts/handoff_pins.tcl`` from run 047:

.. table:: Placement blockages

   =============  ==============  ========  =========  =====================================================================================================================================
   lower_left_um  upper_right_um  width_um  height_um  purpose
   =============  ==============  ========  =========  =====================================================================================================================================
   432.00, 15.12  477.60, 133.90  45.60     118.78     sliver between the sides of u_capture.g_bank[0].u_sram and u_demod.u_psbch.u_dmrs_memory, facing no pin edge
   15.36, 246.46  432.00, 319.10  416.64    72.64      middle of the pin channel between u_capture.g_bank[0].u_sram and u_capture.g_bank[1].u_sram, beyond a 40.00 um strip at each pin edge
   15.36, 550.44  432.00, 593.46  416.64    43.02      gap between the backs of u_capture.g_bank[1].u_sram and u_capture.g_bank[2].u_sram
   15.36, 824.80  432.00, 897.44  416.64    72.64      middle of the pin channel between u_capture.g_bank[2].u_sram and u_capture.g_bank[3].u_sram, beyond a 40.00 um strip at each pin edge
   =============  ==============  ========  =========  =====================================================================================================================================

.. end generated

Spare cells
===========

The rows hold groups of spare cells, so that a functional fix after tape-out
can be made by a change to the metal layers alone. Each group is two rows
(7.56 um) tall and 36 um wide and holds the cells below.

.. list-table::
   :header-rows: 1

   * - cell
     - in each group
   * - sg13g2_dfrbpq_1 (flip-flop, asynchronous reset)
     - 2
   * - sg13g2_inv_1, sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
   * - sg13g2_inv_4, sg13g2_buf_4, sg13g2_a21o_1, sg13g2_o21ai_1,
       sg13g2_xor2_1, sg13g2_mux2_1
     - 1 each
   * - sg13g2_tielo
     - 4
   * - sg13g2_tiehi
     - 1

Every logic input and flip-flop data input is tied low by the group's
sg13g2_tielo cells (nets ``spare_NN_low_K``), the flip-flops' resets are tied
high by its sg13g2_tiehi (``spare_NN_high_0``), and every output is open.
Instances are named ``spare_NN_KIND_K`` after the group number NN. Every
spare cell and tie stands at a fixed site, and the gates, the ties and the
tie nets are do-not-touch.

The groups stand on a diamond lattice of 140 um, with more groups wherever an
SRAM, the keep-out or a placement blockage pushes a lattice point too far, so
that every row point outside the blockages lies within 150 um (Manhattan) of
a group's centre. Every region holds groups. The two flip-flops of a group
are clocked from the ``clk_core`` tree of the registers around it, the tree
of one of the four regional gates or the ungated branch, and start and stop
with that logic. They are plain flip-flops without a scan input, so they are
in no scan chain. Run 029 gave these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - groups
     - 104
   * - spare cells, ties not counted
     - 1,456
   * - ties
     - 520
   * - share of the placed cells
     - 1.30% of 112,346
   * - farthest row point from a group centre
     - 144.0 um

A metal-only change uses the group nearest the logic that it changes. A
spare gate is connected by rerouting its inputs and its output in metal, and
each input that is used is cut from its tie net. A spare flip-flop is taken
from a group whose tree is that of the registers that it joins, so its clock
is already in place. Its data input is cut from its tie and joined to the
new logic, and its reset is cut from the sg13g2_tiehi and joined to the
domain's reset where the fix needs one. ``slss_spares.rst`` from ``make
views`` lists every group with its number, clock tree, box and cells, and the
counts by kind and by tree.

Release 1.2 used 13 spare cells of groups 34, 35, 36 and 48 for its
metal-only change (``eco/overrun.py``, at commit b8e86b2). Release 1.3 holds
that change as RTL, so in its layout no spare cell is used: 1,456 spare cells
in 104 groups are left, with 520 spare ties (run 047).

Scan
====

Scan flip-flops replace every plain flip-flop except the two stages of each
synchronizer. Eight chains are stitched after placement, ordered by
location, each on one functional clock tree. In release 1.3 the search's
``busy`` flag and ``SEARCH_OVERRUN``, which release 1.2 built from spare
flip-flops outside every chain, are scan flip-flops in the chains like any
other.

.. list-table:: Scan chains, run 047
   :header-rows: 1

   * - chain
     - ``scan_in`` / ``scan_out``
     - functional clock
     - flip-flops
   * - 0 to 5
     - ``[0]`` to ``[5]``
     - ``clk_core``
     - 1,866 each
   * - 6
     - ``[6]``
     - ``clk_axi``
     - 119
   * - 7
     - ``[7]``
     - ``clk_rx``
     - 225

The chain lengths come from the flow's ``reports/scan_chains.rpt``, which
lists each chain's flip-flops in shift order. For shift the top holds
``test_mode`` at 1, which puts ``clk_scan`` on every root mux, holds the three
resets at 1, and raises ``scan_en``, which also opens every regional clock
gate. A chain then shifts one bit per rising edge of ``clk_scan``, and bit 0
of a pattern appears at ``scan_out`` after as many edges as the chain has
flip-flops. Each chain takes ``scan_in`` and drives ``scan_out`` through a
buffer at the pin, and no chain has a lockup latch, because no chain crosses
between trees. In ``func`` the top holds ``test_mode`` and ``scan_en`` at 0,
and ``scan_out`` then carries the last flip-flop of each chain, which has no
defined value. The shift simulation of all eight chains (11,540 flip-flops)
passed on run 047's netlist. No capture patterns are provided.

Programming sequence
====================

The registers are listed in :doc:`interface`. After the resets, software
brings the block up in this order:

#. Read ``ID`` (0x000). Release 1.6 reads 0x534C_0305: layer revision 3 in
   bits [11:8], metal revision 0 in bits [15:12] and ``BIN_LANES`` 5 in bits
   [7:0]. Releases 1.3 to 1.5 read 0x534C_0205, and releases 1.0 to 1.2
   0x534C_0105.
#. Write ``WINDOW_PERIOD`` (0x008), ``WINDOW_LENGTH`` (0x00C),
   ``SEARCH_THRESHOLD`` (0x010), ``SEARCH_SHIFT`` (0x014) and
   ``EMPTY_WINDOWS`` (0x018), or keep their reset values (160 ms, 3 ms,
   0x2000, 0 and 3).
#. Write 0x3 to ``COMMAND`` (0x01C), which clears the sticky bits of
   ``STATUS`` and every counter.
#. Write 1 to ``CTRL`` (0x004). The block starts in acquisition.
#. Take each result as two beats from the ``res_`` stream, or read the last
   one from ``LAST_HEADER`` and ``LAST_PAYLOAD`` (0x030 to 0x03C). For a
   consistent copy, read ``RESULT_COUNT`` (0x028) and ``STATUS`` (0x020)
   before and after the four words, and keep the copy only when
   ``RESULT_COUNT`` and ``STATUS.RESULT_HELD`` read the same both times and
   neither half of ``RESULT_COUNT`` is 0xFFFF.
#. Watch ``STATUS`` (0x020) and ``ERROR_COUNT`` (0x02C) for aborted
   subframes and dropped samples.

The block works from copies of the window and search registers. In tracking
they are loaded when a window opens, so a change written during a window
takes effect at the next one. In acquisition they are loaded on every cycle
with no subframe in progress. To stop, software writes 0 to ``CTRL``. The
block turns off at its next decision point, which in tracking with a window
open is the close of that window, and ``STATUS.MODE`` and ``STATUS.GATES``
then read 0. No window opens while ``ENABLE`` is 0, so the open window closes
when its length has run out, whatever ``WINDOW_PERIOD`` and
``WINDOW_LENGTH`` hold.

Known limitations
=================

* Run 047, a clean checkout's ``make signoff`` at commit c993616 (release
  1.6), gave SIGNOFF PASS: setup +0.054 ns at the slow corner in ``func``,
  hold +0.033 ns at the fast corner in both modes, and the slew,
  capacitance and fanout limits met. Its clock figures are insertion
  2.363 ns, ``clk_core`` skew 0.348 ns, ``clk_rx`` skew 0.014 ns, gate
  window 41 ps and ``clk_axi`` 0.162 ns off the ``clk_core`` mean (slow
  corner, sign-off extraction). The hold margin at the fast corner is
  thinner than release 1.2's (+0.052 ns).
* Releases 1.0 to 1.3 gave SIGNOFF PASS in runs 026, 029, 031 and 042, with
  ``clk_core`` skew 0.411, 0.554, 0.553 and 0.342 ns. Releases 1.4 and 1.5
  hold release 1.3's layout. Their run records give their figures.
* The design-rule check of run 047's database passed (the kit's deck, with
  the SRAMs as black boxes and the decap in the rows). The
  sign-off command does not check density.
* ``scan_out[7]`` leaves from the chain of ``clk_rx`` flip-flops and is timed
  against ``clk_rx`` in ``func``, with 40% of that clock's period; the other
  scan outputs are timed against ``clk_core``.
* The abstract leaves the keep-out free as described under `Keep-out`_, and
  the LEF check passed it on run 047's views.
* The abstract's antenna values leave out the block's own metal on each
  pin's net (``ANTENNAPARTIALMETALAREA``), see `Hand-off views`_.
* The IR-drop figure is an estimate with ideal supplies at the TopMetal2 pins
  (see `Supplies and IR drop`_): 0.16% on VDD and 0.12% on VSS in run 047.

Refreshing the tables
=====================

The tables of the trunk, the latencies, the ``clk_axi`` offset, the pin map,
the supply pins, the keep-out and the placement blockages stand between ``begin generated`` and ``end generated`` comments,
which name the file of ``make views`` and its tables. After ``make views`` on
another database they are refreshed with::

   python3 scripts/handoff_doc.py build/slss/views doc/integration.rst

A run with a number is named "run NNN" in them, and a run named by its
commit "the run at commit" and the commit. The run's name in the text around
them is changed by hand. The hand-off
SDC latencies come from the comments at the head of the
``slss_MODE_CORNER.sdc`` files, the scan chain lengths from the flow's
``reports/scan_chains.rpt``, and the figures under `Known limitations`_ and
`Supplies and IR drop`_ from the sign-off report of the run.

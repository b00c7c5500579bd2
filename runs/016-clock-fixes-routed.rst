===============================================
016 Clean checkout with the reworked clock tree
===============================================

Run 016 built ``slss`` from a clean checkout at commit 75256fd, which carries
run 015's clock tree fixes, with ``make layout FLOW_CORES=6``. Synthesis and
placement equal run 014's, and the clock tree stage gave exactly the balance
report of run 015's trial h. The timing ECO stage was added to the flow while
the run was routing, and was then run on its finished database from a later
commit whose earlier stages are unchanged.

.. list-table:: Stage times on 6 threads, on a machine shared with run 014's sign-off
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 3 min 10 s
   * - global placement
     - 13 min 5 s
   * - clock tree, fixes, balance, repair
     - 6 min 43 s
   * - global route with repair
     - 32 min 15 s
   * - detailed route with antenna repair
     - 1 h 51 min 45 s

Global routing ended with no overflow (Metal2 61.7%, Metal3 53.0%, Metal4
17.9%, Metal5 14.0%, 6,590,534 um). The hold repair after the tree added
1,024 buffers against 277 in run 014. The detailed router ended with one
violation it could not clear, a Metal5 short between ``net30244`` and ``VDD``::

   violation type: Short
           srcs: net:net30244 net:VDD
           bbox = (1893.7600, 1427.9600) - (1893.9600, 1430.1600) on Layer Metal5

Clock tree after routing
========================

``scripts/clock_report.tcl`` on the finished database with the flow's own
extraction (``6_final.spef``), before the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - run 016
     - run 014
     - limit
   * - insertion delay
     - 3.038 ns
     - 3.499 ns
     - 2.7 ns
   * - ``clk_core`` skew
     - 0.807 ns
     - 1.097 ns
     - 0.6 ns
   * - ``clk_rx`` skew
     - 0.170 ns
     - 0.161 ns
     - 0.5 ns
   * - gate window
     - 69 ps
     - 58 ps
     - 150 ps

Run 014's figures are with the sign-off SPEF. The means of every region fell
to 2.39 to 2.51 ns, but two sinks still arrive about 0.5 ns late. Both sit
across an SRAM from the tree buffer that drives them::

   clkbuf_6_57__f_clk_decoder_tree    at 1963.2 1292.8  (2.537 ns)
        clkbuf_leaf_150_clk_decoder_tree   1981.9 1478.0  (3.037 ns)
   clkbuf_7_112__f_clk_demod_tree     at 1938.2  510.3  (2.655 ns)
        clkbuf_leaf_363_clk_demod_tree     1930.1  699.3  (3.034 ns)

The decoder SRAMs and the demodulation SRAM lie between each pair, and the
clock net is routed round the SRAM's west end, as the signal nets of run 014
were. The placement estimate (2.804 ns) does not see the detour. The fix that
follows from it is to keep each tree buffer's loads on its own side of an SRAM
row. A trial of the clock tree stage on run 014's placement gave each such
load to the nearest buffer of the same tree and level on its side (25 loads).
With placement parasitics, which do not see the detour, the demodulation mean
rose from 2.579 to 2.704 ns and one SRAM clock pin came to 3.093 ns, because
the nearest such buffer was often far away. It was not kept, and the fix
needs the loads' own region of the tree rebuilt on each side instead.

ECO
===

The first ECO on this database estimated a worst setup slack of -0.47 ns at
one add-compare-select endpoint after repair (433 nets touched), and padded
the ``clk_rx`` root with five buffers to a mean of 1.505 ns. Its detailed
routing then stopped on two pins without an access point (DRT-1231), beside
cells that the repair had placed.

The second ECO also cleared the nets of every cell within about 10 um of a
changed one (5,004 nets in all) and cleared and routed again any net whose
pin was reported without an access point. The router's first pass then left
9,675 violations and stopped on 5 pins, and the next attempt left 137,019 and
stopped on 11 other pins::

   Completing 30% with 137019 violations.
   [ERROR DRT-1231] Pin _195328_/Y does not have access point
   eco: detailed routing stopped on 11 pins without access points, routing again

Clearing the neighbours made the routing worse, so it was taken out again,
and the ECO stage was taken out of ``make layout`` until its routing finishes.
A third ECO, with only the retry, stopped on the same 2 pins as the first,
then on 3 others, with the first pass's violations rising from 9,675 to
29,765. Clearing pins one failure at a time does not converge here. The next
attempt is to clear every signal wire, keep the global routes, and run the
full detailed route on the repaired database, which costs about as long as
the flow's own detailed routing.
The test ECO on run 014's database, with 441 nets touched, had routed to no
violation before an antenna round.

Sign-off without the ECO
========================

The sign-off command ran on the finished database (before any ECO) with every
check but drc and mutants, from the main checkout, in 44 minutes. It passed
design, bench, coverage, size, structure, equiv, rtl, gatesim, placement,
macros, grid, antenna, power, ir (0.11%), parasitics, corners, sdc,
constrained and exceptions, and failed:

.. list-table::
   :header-rows: 1

   * - check
     - run 016
     - run 014
   * - slack
     - setup -2.59 ns, 239 endpoints, -76.2 ns in all; hold -0.011 ns at
       4 SRAM address pins at the fast corner
     - setup -5.50 ns, 317 endpoints, -142.4 ns; hold met
   * - electrical
     - 128 slew, 81 capacitance, ``clkbuf_0_axi_clock`` fanout 16
     - 140 slew, 76 capacitance, fanout 32
   * - clocks
     - shift port skew 1.66 ns; clock slew 432 ps at one decoder sink
     - shift port skew 2.01 ns; ``clk_core`` port skew 0.57 ns
   * - crossings
     - chain 7 ends on ``u_rx_fifo.write_gray[0]``, which reaches
       ``scan_out[7]``
     - (hidden behind the ``rst_rx_n`` entry)
   * - routing, lvs
     - the Metal5 short between ``net30244`` and ``VDD`` that the router left
     - clean

The crossing follows from the stitching, which ended chain 7 on a Gray
pointer register. ``flow/stitch.tcl`` now moves a flip-flop that feeds a
synchronizer away from a chain's end; on a trial of the clock tree stage,
chain 7 ends on ``u_rx_fifo.write_binary[0]`` and the clock balance report is
unchanged.

The project's checks on this database with the sign-off slow SPEF: the
floorplan check and the enable report passed (four enables checked in each
mode), and the clock report failed with an insertion delay of 3.162 ns and a
``clk_core`` skew of 0.872 ns (``clk_rx`` skew 0.174 ns, gate window 75 ps,
``clk_axi`` offset 0.238 ns). The idle ratio passed at 10.15% (full-load and
idle windows of the gate-level workload run, review R10), and the reset check
passed on the netlist, as did the scan shift of all eight chains. ``make views`` wrote the LEF and the slow and fast
Liberty models.

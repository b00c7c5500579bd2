=====================
Physical flow
=====================

The block is implemented flat with OpenROAD-flow-scripts on its IHP SG13G2
platform. The design settings are in ``flow/config.mk``, grouped by stage, and
the project's own steps are small Tcl hooks in ``flow/`` that find every object
by query: SRAMs by master and unit, clock gates by instance name, the keep-out
by its blockage. ``flow/flow.mk`` drives the stages from the top ``Makefile``.
The constraints are in ``constraints/``, one file for each mode and one for the
flow.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - hook
     - file
     - action
   * - synthesis
     - ``SYNTH_HDL_FRONTEND = slang``
     - ``design.json``
     - reads the RTL listed in ``design.json``, flat, ABC area script
   * - floorplan
     - ``PRE_FLOORPLAN_TCL``
     - ``flow/floorplan.tcl``
     - removes the ABC buffers and sizes the die
   * -
     - ``MAKE_TRACKS``, ``FASTROUTE_TCL``
     - ``flow/tracks.tcl``, ``flow/routing.tcl``
     - routing tracks, signal layers, global-route capacity
   * -
     - ``POST_FLOORPLAN_TCL``
     - ``flow/scan.tcl``
     - scan replacement, scan enable
   * - macros
     - ``PRE_MACRO_PLACE_TCL``
     - ``flow/keepout.tcl``
     - keep-out blockages
   * -
     - ``MACRO_PLACEMENT_TCL``
     - ``flow/macros.tcl``
     - places the eight SRAMs
   * -
     - ``POST_MACRO_PLACE_TCL``
     - ``flow/pins.tcl``
     - pin regions by side, ``clk_core`` pin
   * - rows
     - ``TAPCELL_TCL``
     - ``flow/rows.tcl``
     - cuts rows at the SRAMs and the keep-out
   * - power grid
     - ``PDN_TCL``
     - ``flow/pdn.tcl``
     - supply connections, core and SRAM grids
   * -
     - ``POST_PDN_TCL``
     - ``flow/spares.tcl``
     - spare-cell groups at fixed sites
   * - placement
     - ``POST_GLOBAL_PLACE_TCL``
     - ``flow/placed.tcl``
     - spare flip-flop clocks (``flow/spare_clocks.tcl``), regional gate
       sites (``flow/gates.tcl``)
   * -
     - ``POST_DETAIL_PLACE_TCL``
     - ``flow/supplies.tcl``
     - connects the cells that placement added
   * - clock tree
     - ``PRE_CTS_TCL``
     - ``flow/clock_tree.tcl``
     - scan stitching (``flow/stitch.tcl``), ``clk_core`` trunk and tree
       arguments (``flow/trunk.tcl``)
   * -
     - ``POST_CTS_TCL``
     - ``flow/repair.tcl``
     - SDC read again, tree balance (``flow/balance.tcl``), setup and hold
       repair
   * - global route
     - ``PRE_GLOBAL_ROUTE_TCL``
     - ``flow/global_route.tcl``
     - routing capacity by layer; the stage repairs timing and antennas
   * - detailed route
     - ``PRE_DETAIL_ROUTE_TCL``
     - ``flow/detail_route.tcl``
     - trunk nets opened to antenna repair (``flow/trunk_free.tcl``) and
       decap (``flow/decap.tcl``), then antenna repair in up to five rounds
   * - finishing
     -
     -
     - plain fill cells, final report with extraction, GDS
   * - timing ECO, first round
     -
     - ``flow/eco.tcl``
     - repair against the extracted parasitics of the finished database,
       touched nets routed again, then the final report and GDS of the result
   * - timing ECO, second round
     -
     - ``flow/eco.tcl``
     - the same on the first round's database, against its extraction

``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make
route`` and ``make layout`` run the stages into ``build/slss``
(``FLOW_BUILD``), each saving its database (``1_synth.odb``,
``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
``5_route.odb``, ``6_final.odb`` with ``6_final.gds``). ``make eco`` runs the
timing ECO's two rounds: the first on the finished database into
``build/slss_eco1``, the sign-off command's extraction of that result into
``build/signoff/eco1``, and the second on it into ``build/slss_eco``
(``ECO_BUILD``), which is the sign-off database. ``make probe`` routes the tree database globally and
reports timing and the clock figures with its parasitics (`Global-route
probe`_). ``make ci-flow`` runs synthesis through placement and then the two
gates described under `Checks`_. Placement runs use
8 threads (``FLOW_CORES``) and the checks 2 (``FLOW_THREADS``).
``flow/timing.tcl`` lists the worst placed paths by class, and
``flow/snapshot.py`` draws a placed DEF with KLayout.

Synthesis
=========

Yosys reads the RTL with ``read_slang`` and synthesizes it flat against the slow
corner's Liberty, with the SRAMs as black boxes. ``ABC_AREA`` selects ABC's area
script, whose ``map`` step maps for delay against the 8.68 ns period and whose
``buffer`` step puts a buffer on almost every net (96,491 of 182,918 cells in run
010). ``REMOVE_ABC_BUFFERS`` strips them at the start of the floorplan, so every
cell count and area in this document is taken without them. Placement buffers
the nets again where slew, capacitance or the fanout limit of 8 needs it.

On one snapshot of the RTL with timing-driven placement (runs 008 and 009) the
default speed script gave 11% fewer cells but 3.4% more synthesized area and
failed setup at 12 endpoints by up to 0.15 ns, while the area script met setup
at placement and synthesized in 2 min 15 s against 3 min 53 s. The area script
stays.

Floorplan
=========

Die size
--------

The die is a rectangle with width :math:`W = aH` and :math:`a = 1.3`. Its size
follows from a starting utilization :math:`u = 0.52`, defined as the
synthesized cell area :math:`A_c` plus the SRAM area :math:`A_s` over the core
area less the keep-out. With a core margin :math:`m` on every side and a keep-out
of :math:`W/5` by :math:`H/4` measured from the die's south edge,

.. math::

   (aH - 2m)(H - 2m) - \frac{aH}{5}\left(\frac{H}{4} - m\right) = \frac{A_c + A_s}{u}

is a quadratic in :math:`H`. Solved on run 010's netlist and rounded up to
whole rows (3.78 um) and sites (0.48 um), it gave 447 rows and the die below.
That outline is fixed from RTL freeze on (the ``die_area_um2`` goal), so
``flow/floorplan.tcl`` builds the die from ``FLOORPLAN_ROWS`` = 447 and the
aspect ratio, whatever the netlist's area, and stores :math:`A_c` in the
database as ``floorplan_cell_area``. A netlist that grows then starts at a
higher utilization. Release 1.3's search adds about 1,500 cells, and with the
die sized from the utilization instead, run 039's die grew by two rows to
2,245.92 x 1,727.46 um (3,879,737 um2) and missed the 3,850,000 um2 goal.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area :math:`A_c`, without ABC buffers
     - 1,229,452 um2 (86,427 cells)
   * - SRAM area :math:`A_s`
     - 607,304 um2 (eight macros)
   * - margin :math:`m`
     - 15.12 um (four rows)
   * - die
     - 2,236.32 x 1,719.90 um
   * - core less keep-out
     - 3,540,503 um2
   * - starting utilization
     - 51.9%

The figures are those of run 010. The plan's figure of about 1,750 by 1,345 um
assumed 520,000 um2 of cells, and the RTL has 2.4 times that, so the die follows
it. Scan replacement and tie cells add 241,250 um2 in the same stage and
placement buffers another 73,151 um2, so the cells and SRAMs fill 60.8% of the
free core after placement.

Keep-out
--------

The keep-out for the process and temperature monitor is centred on the south
edge, a fifth of the die width by a quarter of its height, and snapped outwards
to the site grid and to a row edge (447.84 x 430.92 um from x = 894.24 um). It
is a hard placement blockage with routing blockages on Metal1 to Metal4, so
only Metal5 signals and the upper grid cross it. The rows under it are removed,
and so is the first row above it, because that row's lower rail would lie on the
keep-out's edge, half inside the Metal1 blockage.

SRAMs
-----

Every signal pin of the kit's SRAMs lies on one long edge on Metal2, the south
edge in R0 and the north edge in MX, so each SRAM stands in R0 or MX with that
edge towards its logic. Every SRAM also obstructs Metal1 to Metal4 over its
whole area. Neither vertical signal layer (Metal2, Metal4) crosses one, and
only Metal5 crosses it east to west. An SRAM is therefore a wall to vertical
routing along its whole width (417 to 784 um), and the floorplan follows one
rule: no SRAM stands between two cells of the same unit, or between a unit and
the pins or the neighbour that it talks to, except where the net runs east to
west on Metal5. SRAMs stand against the north or south edge, where nothing lies
beyond them, or in a column flush with the west edge that holds only SRAMs and
the registers at their pins. Each unit lies on the pin side of its SRAMs in one
connected region, which its regional tree covers without crossing an SRAM.

``flow/macros.tcl`` finds each SRAM by master and by the unit in its instance
path (``u_capture``, ``u_demod``, ``u_decoder``), snaps its lower-left corner to
the site grid and to a row edge, and fixes it. Every pin edge has a channel of
at least 100 um, and 150 um where two pin edges face each other, because the
registers at the pins, their hold cells and the 376 pins of a pair need that
width (review R9). Rows stop 10 um short of every SRAM. Gaps that no unit can
use from its pin side are placement blockages.

.. list-table:: SRAM places, run 017
   :header-rows: 1

   * - SRAM
     - master
     - size (um)
     - orientation
     - lower left (um)
     - pins face
   * - capture bank 0
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - MX
     - 15.36, 15.12
     - bank 1, 152.6 um
   * - capture bank 1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - R0
     - 15.36, 359.10
     - bank 0, 152.6 um
   * - capture bank 2
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - MX
     - 15.36, 593.46
     - bank 3, 152.6 um
   * - capture bank 3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - R0
     - 15.36, 937.44
     - bank 2, 152.6 um
   * - DMRS store
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - MX
     - 477.60, 15.12
     - north, open
   * - FFT store
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - MX
     - 1,517.76, 15.12
     - north, LLR store's back at 150.3 um
   * - LLR store
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - MX
     - 1,804.32, 302.40
     - north, survivor store at 1,162.6 um
   * - survivor store
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - R0
     - 1,436.16, 1,583.82
     - south, LLR store at 1,162.6 um

Each place follows from the data flow.

* The capture banks take samples from the front end and serve the FFT's reads,
  both from the east. They stand in a column on the west edge as two
  face-to-face pairs, backs together 43.0 um apart (40 um rounded up to a row),
  and each pair's channel opens east. A placement blockage fills the middle
  70 um of each channel, leaving a 40 um strip along each pin edge for the
  registers at the pins and their hold cells, so that no other unit's cells
  are drawn deep between two SRAMs. The gap between the pairs is blocked too.
  The west edge above the column is left to ``rx_fifo`` and its pins.
* The DMRS store is written and read by demodulation only. It stands on the
  south edge against the keep-out's west side, pins north towards the
  demodulation region above it. The 45.6 um between it and the capture column
  is blocked.
* The FFT store is the working store of the transform and the inverse DFT. It
  stands on the south edge flush with the east edge, pins north. Its pin
  channel opens north between its own west end and the LLR store's, and the
  demodulation region continues into it from the middle.
* The LLR store is written by the demapper (demodulation) and read by the
  decoder, the one store that two regions share. The decoder region clocks it. It stands alone on the east
  edge with its back to the FFT store's pins across a 150 um channel and its
  own pins north, so that both its writer, at its west end, and its reader lie
  on its pin side. The demapper's read-modify-write does not turn round it.
* The survivor store is read and written by the decoder only. It stands in the
  north-east corner on the north edge, pins south, above the decoder.

The decoder fills the east between the LLR and survivor stores (1,162.6 um
tall), with ``result_out`` at the east pins beside it. Demodulation takes the
middle above the keep-out, the FFT channel and the DMRS pins. The search takes
the north-west, the front end lies above the capture column beside
``rx_fifo`` and the ``rx_`` pins, and the sequencer, ``axi_slave`` and
``reg_file`` lie at the north centre under the ``clk_core`` and AXI pins. The path from the capture banks to the FFT store runs
north of the keep-out, with a register stage on each side of it. At a density
of 0.60 the regions need about 0.81 mm2 for demodulation, 0.65 mm2 for the
decoder, 0.51 mm2 for the search and 0.82 mm2 for the rest (review F1),
against 2.77 mm2 of whole rows clear of the row stops and the blocked gaps
(review F4). The density is the placer's target, not a bound.

The first floorplan (runs 010 to 016) stood the survivor, LLR, FFT and DMRS
stores as shelves from the east edge with decoder and demodulation logic on
both sides of each. Nets and clock leaves were routed round the shelves' west
ends, and the routed database missed setup by 2.59 ns (run 016) and insertion
delay by 0.46 ns while the placed one passed, because placement parasitics do
not see a route round an SRAM. A floorplan is therefore judged at global route
(`Global-route probe`_).

Pins
----

``flow/pins.tcl`` sets a region on one side for each group of ports, once the
SRAMs are placed, and ``place_pins`` orders the pins inside it. No pin may stand
on the south edge. ``clk_core`` is placed at the middle of the north edge, over
the trunk's spine. Vertical pins are on Metal2 and horizontal ones on Metal3.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - region
   * - west
     - ``rx_data``, ``rx_valid``, ``clk_rx``, ``rst_rx_n``
     - from 20 um above the capture column to 40 um below the north edge
   * - north
     - ``s_axi_*``, ``clk_core``, ``clk_axi``, ``clk_scan``, ``rst_core_n``,
       ``rst_axi_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - from 30% of the width to 20 um short of the survivor store, at most 70%
   * - east
     - ``res_*``, ``sf_strobe``
     - 500 um centred between the LLR and survivor stores, beside the decoder
   * - south
     - none
     - excluded

Spare cells
===========

The rows hold groups of spare cells, so that a functional fix after tape-out
can be made by a change to the metal layers alone. ``flow/spares.tcl`` places
them after the power grid and before global placement.

Every group is two rows tall and holds the same cells. The kinds cover the
usual small fixes: inverters and a buffer for polarity and
drive, two-input gates from which any two-input function can be built, an
and-or and an or-and-invert gate to add a term to an existing condition, an
exclusive-or for an inversion under control, a multiplexer for a select, and
two flip-flops with asynchronous reset for a state bit or a pipeline stage.

.. list-table::
   :header-rows: 1

   * - cell
     - in each group
     - inputs tied to
   * - sg13g2_dfrbpq_1
     - 2
     - ``D`` low, ``RESET_B`` high, ``CLK`` on the tree
   * - sg13g2_inv_1, sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - low
   * - sg13g2_inv_4, sg13g2_buf_4, sg13g2_a21o_1, sg13g2_o21ai_1,
       sg13g2_xor2_1, sg13g2_mux2_1
     - 1 each
     - low
   * - sg13g2_tielo
     - 4
     - (ties, at most seven loads each)
   * - sg13g2_tiehi
     - 1
     - (tie for both resets)

Instances are named ``spare_NN_KIND_K`` after the group number NN, and the
tie nets ``spare_NN_low_K`` and ``spare_NN_high_0``. Every input is tied, so
that no input floats and the idle gates draw leakage only. Every output is
left open, because nothing reads it until a fix does. The gates, the ties and
the tie nets are do-not-touch, so that timing repair neither removes the
unloaded gates nor sizes or buffers them. The flip-flops are not, because the
tree builder connects their clock pins, which do-not-touch refuses
(ODB-0370).

Groups stand on a diamond lattice: one point in two of a square 140 um grid
centred on the core. The diamonds of 140 um in Manhattan distance round the
lattice points then cover the plane, with 10 um left for the move from a point
to a free site, and a fix anywhere in the rows finds a group within 150 um.
Each lattice point that falls on a row takes the nearest free two-row site,
searched in rings of rows and 8-site steps. SRAMs, the keep-out
and the placement blockages push some groups away from their points, so
further groups go to the row point farthest from any group centre until every
row point outside the blockages lies within 150 um. The row points are
sampled on every fourth row in 10 um steps. Every region of rows gets groups
this way, and the spare cells come to about 1% of the placed cells. Run 028
gave these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - groups (on the lattice, added)
     - 104 (73, 31)
   * - spare cells, ties not counted
     - 1,456
   * - ties
     - 520
   * - share of the placed cells
     - 1.30% of 112,340
   * - farthest row point from a group centre
     - 144.0 um

The groups are placed FIRM before global placement, for two reasons. CI runs
the flow through placement, so its placed database holds them and the
floorplan check can judge them. The placer also works round them, whereas
fixed cells dropped into a placement that is already 64% full push cells
aside, among them the decoder's add-compare-select logic, where setup has
29 ps (review P3).

A spare flip-flop with a tied clock is an unclocked register, which the
constraint checks reject (review P4). ``flow/spare_clocks.tcl`` therefore
connects both flip-flops of a group, after global placement, to the
``clk_core`` tree of the registers around it: the tree, gated or ungated,
with the most registers within 100 um of the group, or the tree of the
nearest register where none is that close. A fix then finds a flip-flop on the
tree of the logic that it changes, gated with that region. The trunk and the
tree builder treat the spare flip-flops as sinks of that tree. They
stay out of the scan chains, because they are plain sg13g2_dfrbpq_1 cells
without a scan input: ``flow/scan.tcl`` runs before they exist, and
``flow/stitch.tcl`` chains only scan flip-flops.

The floorplan check's spare item (see `Checks`_) holds the placed database to
this plan, and ``make check-floorplan-cases`` requires it to fail on the
placed database less its groups (``scripts/strip_spares.tcl``). ``make
views`` lists every group with its tree, box and cells in
``slss_spares.rst`` (``scripts/handoff_spares.tcl``).

Placement
=========

Global placement is timing-driven and routability-driven, at a target cell
density of 0.60. In timing-driven mode the placer runs ``repair_design`` inside
its iterations and places around the buffers that it adds. Without it the
fanout trees that ``repair_design`` built afterwards were chains of
sg13g2_buf_1, and the placed worst slack was -6.65 ns against -0.08 ns with it
(run 006). ``flow/supplies.tcl`` connects the supply pins of every cell that
placement adds.

Gate sites
----------

Each regional ``clock_gate`` (``u_gate_search``, ``u_gate_capture``,
``u_gate_demod``, ``u_gate_decoder``) is moved after global placement to the
centroid of the clock pins that it drives, with its enable flip-flop beside it.
``flow/gates.tcl`` reserves an exclusive region of 30.72 by 15.12 um there,
searching outwards on the row grid for the nearest spot clear of the SRAMs, their
halos, the hard blockages and the spare groups, and writes the sites to
``reports/gate_sites.rpt``. The trunk's taps land on these sites. The sites of run 010 were:

.. list-table::
   :header-rows: 1

   * - region
     - clock pins
     - centroid (um)
     - site (um)
   * - capture
     - 1,367
     - 337.17, 1,202.44
     - 336.96, 1,198.26
   * - decoder
     - 1,956
     - 1,632.32, 1,281.66
     - 1,632.00, 1,277.64
   * - demodulation
     - 3,992
     - 1,496.01, 602.13
     - 1,491.84, 593.46
   * - search
     - 2,836
     - 636.69, 823.62
     - 636.48, 816.48

The capture region's centroid lies north of the capture column, because the
front end, which is clocked by the capture gate, sits at the ``rx_`` pins.

Clock tree
==========

Trunk
-----

``flow/trunk.tcl`` builds the ``clk_core`` trunk before the tree builder runs.
The root ``clock_mux`` is moved under the ``clk_core`` pin at the middle of the
north edge. An sg13g2_buf_16 beside it drives the spine to a second one at the
die centre, which is the branch point. Five branches of two sg13g2_buf_16
leave the branch point, one near it and one at the tap. Every gated branch has
the Manhattan length of the longest (1,162.74 um in run 018, to the capture
gate), because a shorter branch places its first buffer off the axis, away
from its tap, by half its shortfall. The four gated taps stand in the gate's
fence next to its ``CLK`` pin. The gate cell is a single-strength cell, so a
further sg13g2_buf_16 beside each gate drives the region's tree. The ungated
tap stands at the centroid of the ungated clock pins, and its branch keeps its
own length because balance pads that tree later. The trunk nets carry a
non-default rule of double width and double spacing, and the trunk buffers and
nets are marked do-not-touch so that repair leaves them alone.
``reports/clock_trunk.rpt`` lists every trunk buffer with its place and nets.

Runs 010 to 017 used three buffers a branch, one beside the branch point, one
part way and one at the tap. Each stage costs about 0.17 ns at the slow corner
while the double-width wire of a whole branch costs less than 0.1 ns, so the
middle buffer went in run 018, and the gate arrivals fell from 1.12 to 1.14 ns
to 1.10 to 1.17 ns with equal branches (global-route parasitics).

.. list-table:: Taps and gate clock arrivals, run 018, slow corner, global-route parasitics
   :header-rows: 1

   * - branch
     - tap (um)
     - gate ``CLK`` arrival (ns)
   * - search
     - 827.76, 1,302.21
     - 1.108
   * - capture
     - 337.20, 1,241.73
     - 1.169
   * - demodulation
     - 1,366.32, 531.09
     - 1.102
   * - decoder
     - 1,809.84, 1,158.57
     - 1.123
   * - ungated
     - 1,413.02, 979.48
     - (no gate)

Target latencies
----------------

Each clock root is built to a target at the slow corner in each mode. In
``func`` the ``clk_core`` registers, latches and SRAM clock pins must arrive
within 0.6 ns of each other and by 2.7 ns. ``clk_axi`` is balanced to the
``clk_core`` mean, because paths between the two are timed. ``clk_rx`` must
stay below 1.8 ns at its latest register, since the ``rx_`` inputs' 2.0 ns
minimum delay counts from the pin. In ``shift`` every register runs on
``clk_scan`` through the root multiplexers, and the port registers of all
three trees must arrive within the 1.2 ns port skew limit. ``clk_scan``
drives the three multiplexers through one sg13g2_buf_8 beside its pin, placed
with the reset tree (``flow/scan_clock.tcl``), because no repair stage buffers
a clock port and sign-off wants a buffer at every port. The ``clk_rx``
tree, which has no trunk, would arrive about 1.7 ns ahead of the ``clk_core``
mean (run 016), so ``flow/rx_balance.tcl`` pads its root at the tree stage to
0.9 ns below the ``clk_core`` mean, but no later than 1.6 ns, which serves both
modes.

.. list-table:: Targets and the run 018 probe (slow corner, global-route parasitics)
   :header-rows: 1

   * - root
     - mode
     - target
     - run 018
   * - ``clk_core``
     - ``func``
     - every sink by 2.7 ns, within 0.6 ns
     - 2.137 to 2.592 ns
   * - ``clk_axi``
     - ``func``
     - the ``clk_core`` mean
     - 2.448 to 2.508 ns
   * - ``clk_rx``
     - ``func``
     - latest under 1.8 ns
     - 1.509 to 1.584 ns
   * - ``clk_rx``
     - ``shift``
     - within 1.2 ns of the other port registers
     - 0.9 ns below the ``clk_core`` mean at the tree stage

Tree
----

The tree builder runs on the tap nets only: the four ``clk_*_tree`` nets, the
zone and ungated subtree roots, and the roots of ``clk_axi`` and ``clk_rx``. Clusters hold at
most 8 sinks (the kit's fanout limit) within 60 um, and the builder chooses its
own buffer spacing. It would give SRAM clock pins a tree of their own and put
one more buffer ahead of the register tree, so ``flow/trunk.tcl`` moves each
SRAM clock pin to a net of its own (``clk_REGION_macro_N``) before the tree is
built.

The builder does not see that no vertical layer crosses an SRAM. In run 017 it
joined registers of two capture channels under one buffer, whose net ran round
the column's east end and carried 0.47 ns. ``flow/zones.tcl`` therefore finds
every gap between two SRAMs that overlap in x, has a pin edge in it and is
closed at the core's west or east edge, together with a 60 um apron beyond its
mouth where the legalizer pushes registers. Such a zone's registers move to a
net of their own, whose root buffer stands at the mouth and is fed by a buffer
beside the region's gate. A zone is numbered by its place, its mouth taken
from west to east and then from south to north, so that a region's zone root
keeps its name from run to run. Run 018 has three zones, the two capture channels
(74 and 161 registers) and the FFT store's pocket under the LLR store (240
registers). The feed hangs on the gate's output while the tree is built,
because the builder would otherwise take the feed for a sink, and
``flow/zone_feed.tcl`` then moves it to the gated buffer's output, since three
loads on the single-strength gate cost 0.2 ns.

The ungated sinks span the die: the core side of ``rx_fifo`` reaches the west
edge beside the capture gate, ``result_out`` and the sequencer's result
registers stand at the east pins, and each gate's enable flip-flop stands
beside its gate. One tree over them reached the sequencer through an 800 um
detour in release 1.1 (runs 029 and 032). ``flow/ungated_trees.tcl`` therefore
splits them by place before the tree is built. The sequencer's median and the
``result_out`` registers seed two subtrees, and every other sink joins the
nearest one within 500 um or starts one of its own, so a far spare group never
lengthens the path to the sequencer. Each subtree's root buffer stands at the
centroid of its sinks and is fed from the ungated tap through a do-not-touch
feed with a repeater every 700 um, as a zone is fed from its gate. Run 033 has
seven subtrees, of 4 to 569 sinks.

After the tree, ``flow/repair.tcl`` runs these fixes before timing repair.

#. ``flow/zone_feed.tcl`` moves each zone's feed to its region's gated
   buffer.
#. ``flow/tree_placement.tcl`` moves every tree buffer that stands more than
   100 um from the centroid of its loads to that centroid. Where a region's
   sinks are uneven, the builder can leave one buffer hundreds of microns from
   its loads, and that net then carries most of the branch's delay.
#. ``flow/macro_clock.tcl`` puts a buffer in front of each SRAM clock pin and
   feeds it from the highest buffer of its region's tree within 400 um that
   has a load to spare, inside the pin's zone where it has one, so that the
   pin lands ahead of the registers around it.
#. ``flow/clock_fanout.tcl`` splits every clock net that the builder leaves
   over the kit's fanout limit of 8 (second-level buffers of the search and
   decoder trees drove 16 loads in every run up to 032). The net's driver is
   cloned onto its own input net and the loads are split by place between
   the copies, so that every load keeps its depth and the balance that
   follows sees the split. No clock net is split after this step.
#. The tree database is routed globally, and ``flow/balance.tcl`` reads
   global-route parasitics, because placement parasitics read the long zone
   and subtree feeds up to 0.19 ns early (run 033). Every root (the region
   trees, the zones, the ungated subtrees and the SRAM clock nets) is padded
   up to the mean of the slowest register tree of at least 100 sinks, one
   buffer at a time, with the slowest of sg13g2_buf_2, _4, _8 and _16 that
   does not carry the mean more than 10 ps past that target. A smaller tree
   that arrives later still is left as built, since padding cannot speed it
   up. Each ``clk_core`` root's estimate is first corrected by its offset in
   ``flow/balance_offsets.tcl``: the sign-off extraction's mean for that root
   less the balance's estimate after padding, averaged over runs 037 and 038
   by ``scripts/balance_offsets.py`` from the run records'
   ``clock-balance.rpt`` and ``clock-groups.tsv``. The offsets run from
   -0.077 ns (the ungated control subtree) to -0.287 ns (a capture zone),
   and no root's two values lie more than 0.064 ns apart; balanced on the
   uncorrected estimate, run 038's root means spread over 0.31 ns at sign-off
   and its skew read 0.523 ns. Runs 037 and 038 numbered zones as they were
   found, so ``BALANCE_RUNS`` in the Makefile renames their two demodulation
   zone roots to the numbers of their places. A zone root that the table does
   not name takes its place's mean over the zone roots measured there, since
   the roots of one zone share its mouth and pocket: the search registers
   fill the northern western pocket only in some placements (run 040). A far
   ungated root that the table does not name takes the mean over the five far
   roots measured (-0.128 ns, from -0.088 to -0.170 ns), since
   ``flow/ungated_trees.tcl`` numbers the far subtrees as it finds them and
   their count follows the placement: run 046's placement gave a sixth,
   ``clock_ungated_far_5``. Any other root
   that the table does not name stops the flow, and ``make balance-offsets``
   (in CI) writes the table again and compares. ``clk_axi`` is brought to the uncorrected ``clk_core`` mean.
   ``reports/clock_balance.rpt`` names the tree that set the target and gives
   each root's uncorrected estimate before and after.
#. ``flow/rx_balance.tcl`` pads the ``clk_rx`` root to its target (see Target
   latencies).

``flow/repair.tcl`` then sets ``clock_tree_built``, reads ``slss_flow.sdc``
again so that port budgets count from the mean clock arrival, and repairs setup
and hold with a hold margin of 0.1 ns. The flow SDC leaves ``scan_en`` free,
so the shift paths get hold repair in the same pass.

The tree settings were chosen on run 010's placement (run 012), the fixes on
run 014's (run 015), the zones and the single-buffer branches on run 017's
(run 018), and the ungated subtrees, the split and the padding of every root
on run 032's (run 033). ``make probe`` judges each change at global route,
where run 033's tree read an insertion delay of 2.555 ns and a skew of
0.342 ns, against 2.633 and 0.591 ns for release 1.1's tree (run 032). The
probe fails on any clock net over 8 loads.

Core reset tree
---------------

The core reset leaves its ``reset_sync`` (``u_reset_core``) for about 1,730
flip-flop reset pins; the other flip-flops have no reset in the RTL.
``flow/reset_tree.tcl`` builds its buffer tree after global placement, in
place of the buffers that placement had added. An sg13g2_buf_16 at the root
feeds one sg13g2_buf_16 a region (search, capture, demodulation, decoder and
ungated, by the clock tree of each flip-flop), and below them sg13g2_buf_8
inner levels and sg13g2_buf_4 leaves drive at most 8 pins a net. A group is
cut where its pins lie 20 um or more apart, which an SRAM between them
causes, and a leaf group wider than 250 um is split again. The tree's cells
and nets are do-not-touch, so that repair leaves them alone, and each tree
buffer has an sg13g2_antennanp at its input, because the router's antenna
repair cannot put a diode on a do-not-touch net (ODB-0373).
``scripts/reset_report.tcl`` (``make reset-report``, and among the own checks
on the sign-off database) fails on any core reset pin over 0.5 ns at the
slow corner and reports recovery and removal slack by region.

Metal revision ties
-------------------

The four tie cells of the metal revision field of ``ID`` must survive every
step, so that a later metal-only change can move a bit's net to a tie of the
other level. ``flow/floorplan.tcl`` marks them and their nets do-not-touch
before the flow's ``repair_tie_fanout``, which would otherwise put a new tie
named after its load in place of each one. They are placed after global
placement, when the read logic that they feed has a place, by
``flow/revision_ties.tcl``: fixed, in one row, against the spare group
nearest that logic, whose ``sg13g2_tiehi`` cells are the other level. The
view ``slss_revision.rst`` lists each bit's tie, site, net and load, and the
nearest tie of the other level with its distance.

Scan chains
-----------

``flow/stitch.tcl`` stitches the chains before the tree is built. Every scan
flip-flop is traced back through buffers and gates to the ``clock_mux`` at the
root of its clock. The ``clk_core`` flip-flops are cut into six strips of equal
count from west to east (chains 0 to 5), and chains 6 and 7 take the ``clk_axi``
and ``clk_rx`` flip-flops. Each chain runs down the west half of its strip and
up the east half, in serpentine bands whose height keeps the wire near its
least. A buffer at each ``scan_in`` and ``scan_out`` pin joins the chain to the
port, and the tie cells on ``scan_out`` are removed. ``reports/scan_chains.rpt``
lists each chain's clock, length and flip-flops in shift order, and the scan
shift simulation reads it.

Global-route probe
==================

Placement parasitics do not see a net routed round an SRAM, so a floorplan or
tree change is judged at global route. ``make probe`` opens the tree database
(``4_cts.odb``), routes it globally with the routing stage's layer settings,
writes the global-route parasitics as SPEF and the congestion map, and then
reports setup at the slow corner in ``func`` and ``shift`` and runs the clock
report (insertion delay, skew, gate window) with those parasitics. It fails on
overflow and on any session that cannot finish. Detailed routing starts only
when the probe shows no overflow, setup nearly met and the clock figures within
their limits. On run 016's tree database the probe read a setup slack of
-2.71 ns over 188 endpoints and an insertion delay of 3.136 ns, against
-2.59 ns over 239 endpoints and 3.162 ns routed and extracted, where placement
parasitics had read 2.804 ns (run 017).

Timing ECO
==========

The detailed router takes some nets round the SRAMs, whose obstructions reach
Metal4, so neither vertical layer (Metal2, Metal4) crosses them. A net whose
driver and loads lie north and south of an SRAM row is then routed round the
row's west end, over a millimetre, where global routing and its repair had
seen a few hundred microns. In run 014 such nets gave 140 slew and 76
capacitance violations and a setup miss of 5.5 ns.

``flow/eco.tcl`` therefore works on the finished database with extracted
parasitics. ``make layout-parasitics`` has the sign-off command extract the
routed database (``signoff run signoff/slss.toml -D final=build/slss --only
parasitics``), and the ECO reads that extraction for each corner from the
folder that ``ECO_PARASITICS`` names; with it empty, the flow's
``6_final.spef`` stands in for both corners. On run 019's routed database the
flow's extraction read the worst ``func`` setup slack at +0.37 ns and the
sign-off extraction at -0.10 ns, so an ECO on the flow's own repaired nothing.
The steps:

#. a round whose input meets every target at that extraction changes
   nothing and hands its input on as its result: setup and hold slack at
   least 0 at both corners, no slew or capacitance over its limit, no net
   whose loads, antenna diodes left out, exceed the fanout limit of 8, and,
   in the first round, no net that the detailed router left with a
   violation. The timer counts a diode as a load, the sign-off command as
   capacitance only. In run 041 the first round's database read +0.08 ns
   setup and +0.03 ns hold at sign-off, and the second round split a net of
   8 loads and a diode with a buffer whose wire read 0.32 ns worse once
   routed than its repair estimated (setup -0.139 ns)
#. the state of every instance is noted (master, place, orientation and the
   net on each pin), the plain fill cells are removed while the decap stays
   (see `Decap and fill`_), and every clock net and clock cell is marked
   do-not-touch, so that no repair splits, sizes, buffers or moves them. The
   tree stage has split and balanced the clocks already (see Tree).
#. ``repair_design`` with a slew and capacitance margin of 20%. It sizes its
   buffers with wire-load estimates on the nets that it changes (EST-0027),
   so sg13g2_buf_1, sg13g2_buf_2 and the delay cells are left out of its
   choice until hold repair: in run 020 an sg13g2_buf_1 that it put on a
   decoder net over the fanout limit drove 184 fF of routed load in 1.04 ns,
   on each of the eight setup misses, and in run 021, without the two
   buffers, it took sg13g2_dlygate4sd3_1 there (1.47 ns). In
   run 019 it also left seven two-pin nets of the capture column's read
   multiplexer, each routed about 1 mm round an SRAM, at 2.55 to 3.02 ns
   against 2.507. ``flow/slew_buffers.tcl`` then puts an sg13g2_buf_8 beside
   the driver of every net that the extraction shows over 80% of the slew
   limit (2.006 ns) or over a capacitance limit, clock and do-not-touch nets
   aside. Every register, latch and clock gate keeps its master, because its
   clock pin must stay where its clock wire ends, so their other sizes are
   barred and the repair buffers a register's output instead
#. setup repair with a 0.25 ns margin, for the difference between the
   estimate of the new wires and their extraction (0.13 ns in run 036 and
   0.17 ns in run 037), and hold repair with a 0.05 ns margin
#. the new and resized cells are legalized with every unchanged cell locked.
   A new cell that lands where fill stood lies under wires routed over the
   fill, and its pins can then be reached only through them, so each new
   cell under a Metal1 or Metal2 wire is moved to free sites: blockages
   cover the sites under such wires in a window round it, 10 um at first and
   twice as wide in each pass, and the cells are legalized again, in up to
   eight passes. A resized cell stays where it is, unless a clock wire lies
   over it. The nets of every instance that is new, removed or changed, and
   every net that the flow's detailed router left with a violation (first
   round), lose their wires
#. ``flow/eco_route.sh`` routes those nets alone, as release 1.2's change
   was routed: in a session of its own from the DEF, every other net becomes
   a special net with its wires as special shapes, so that the routers keep
   clear of it and move none, the changed nets are routed globally and in
   detail, and their wiring is spliced back into the database. With the
   trunk's wires kept in the database instead, the incremental detailed
   route ripped up and rerouted eight non-default-rule trunk and zone feed
   nets without joining them again (run 019). A few other nets are routed
   again with the changed ones, clock nets never: those with Metal1 or Via1
   over a resized or moved cell, and those with a shape within one Metal2
   pitch (0.48 um) of a changed pin. Cells more than 20 um from every
   routed net's guide leave the session, which cut the router's pin access
   from 7 to 3 minutes. Diodes go in on the global routes, and again after
   detailed routing on a net still over an antenna ratio. The router stops
   after its fourth pass, since the stubborn-tile pass that follows took 20
   minutes in a trial
#. the spliced database is checked whole (``drt::check_drc`` and
   ``check_antennas``). A fault that names a changed net or cell fails the
   round, and so does a changed net over an antenna ratio, which the next
   round routes again and repairs. The held nets that a fault names, and every held net with a Metal1 to
   Metal3 shape within 2 um of it, are routed again in the next round, and
   where it names a clock or supply net, a blockage keeps the new wiring
   off that place. From the second round on, the wiring of the round before
   stands wherever its check found no fault: a round routes again only the
   nets of the round before that a fault names or passes within 2 um of
   (Metal1 to Metal3), with the held nets that those faults release, and
   keeps the round before's diodes on nets that keep their wiring. When every
   round routed all of its nets again, each round brought faults at new
   places (run 041: 7, 1 and 6 faults). Up to five rounds run, and faults
   left after the fifth stop the flow. Faults of held nets alone, such as the spacing of the
   trunk's wide wires, which the design-rule decks pass, are listed
#. plain fill cells go back, and the result is written as ``6_1_fill.odb`` in
   the round's folder, where the flow's final report and GDS steps run.

Two rounds run. The repair reads the wires that it adds or changes by
estimate, and their extraction after routing reads worse: by 0.13 ns in run
036 and 0.17 ns in run 037, and in run 039 the first round's estimate of
+0.19 ns (it fell short of its margin) read -0.026 ns at two decoder
add-compare-select registers, with a hold miss of -0.016 ns at an SRAM
address pin at the fast corner. ``make eco`` therefore has the sign-off
command extract the first round's database (``build/slss_eco1``), and the
second round repairs against that extraction, with the same steps and
margins, into ``build/slss_eco``, the sign-off database, or hands the first
round's database on unchanged where it meets every target. Both rounds hold
every clock net, so ``make clock-wires`` compares the routed database with
the second round's.

Up to release 1.2 the round also split clock nets and routed the trunk and
zone feeds again after its hold repair, so that the arrivals moved (0.12 ns
on a capture zone feed in run 027) and a second, hold-only round followed.
With no clock net touched, that round goes. ``make clock-wires`` compares
every clock net's connections and wires in the routed database with the
sign-off database and fails on any difference; ``make signoff`` runs it, and
``make clock-wires-cases`` shows it failing on a database whose trunk spine
has lost its wiring.

The leftover global-route wires were the cause of the router's stops on pins
without an access point (DRT-1231) on run 016. Their vias sat on pin centres,
and a pin that crosses the edge of a first-pass routing tile then had its via
on one side and its only access point on the other. With them cleared, the
ECO on run 016 routed 1,546 cleared nets to the one Metal5 short that the
flow's own route had left, in 88 minutes on 4 threads, and took setup from
-1.64 to -0.79 ns with the flow's extraction.

In scan shift every register runs on ``clk_scan``, and the ``clk_rx``
registers at the ``rx_`` ports see it through the short ``clk_rx`` tree, 2 ns
ahead of the ``clk_core`` mean against the port skew limit of 1.2 ns (run
014). sg13g2_buf_4 stages at the ``clk_rx`` root bring its mean to within
0.9 ns of the ``clk_core`` mean, but no later than 1.6 ns, so that its latest
register stays under the 1.8 ns at which the ``rx_`` inputs' hold budget binds.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - where
     - connects to
   * - Metal1
     - horizontal
     - 0.44
     - 3.78 (rails)
     - rows
     - TopMetal1, through via stacks
   * - Metal4
     - vertical
     - SRAM pins
     -
     - SRAMs
     - Metal5
   * - Metal5
     - horizontal
     - 2.2
     - 25.2
     - over the SRAMs
     - Metal4 pins, TopMetal1
   * - TopMetal1
     - vertical
     - 2.2
     - 75.6
     - core
     - Metal1, Metal5, TopMetal2
   * - TopMetal2
     - horizontal
     - 2.2
     - 75.6
     - die, to its edges
     - TopMetal1, block supply pins

The SRAMs' supply pins run upright on Metal4: ``VDD!`` in a band 38.8 um deep
along the pin edge, ``VDDARRAY!`` over the array and ``VSS!`` over the full
height. The Metal5 straps of the SRAM grid, every 25.2 um, cross all three, so
every SRAM joins the grid whatever its orientation. ``VDD!`` and ``VDDARRAY!``
connect to ``VDD``, ``VSS!`` to ``VSS``.

Metal5 stays out of the cell area. A Metal5 strap there runs along the rails,
and a 2.2 um one cuts off the via stacks of the rows beneath it (PDN-0179). A
narrow one between two rails builds, but it would only parallel the TopMetal2
straps and take tracks from Metal5, the only signal layer that crosses the
keep-out (run 004). The rails therefore rise straight to TopMetal1. The block's
supply pins are the TopMetal2 straps, which reach the die edges, and static
drop is judged from them.

Decap and fill
==============

``flow/decap.tcl`` places decap cells after global routing and before
detailed routing, from ``flow/detail_route.tcl``. The detailed router then
sees their Metal1 and keeps the kit's Metal1 spacing rule (M1.b) clean, where
decap added with the fill after routing would break it against routed wires
(review P2).

The target is the capacitance that the block switches in one ``clk_core``
cycle at full load:

.. math::

   C = \frac{P}{V^2 f} = \frac{96.97\ \mathrm{mW}}{(1.08\ \mathrm{V})^2 \cdot 115.2\ \mathrm{MHz}} = 0.72\ \mathrm{nF}

Each cell's value is its gate area in the kit's netlist times the capacitance
of the 2.24 nm thin oxide, about 15.4 fF/um2, which gives 43.7 fF for
sg13g2_decap_8 and 21.9 fF for sg13g2_decap_4. The script analyses the
``VDD`` grid at the slow corner with global-route parasitics, and
``insert_decap`` fills the rows where that analysis shows the deepest static
drop first. At the target about a fifth of the free sites take decap, which
leaves room for the timing ECO's cells. Run 028 placed:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - decap cells
     - 18,865
   * - decap area
     - 213,528 um2

The timing ECO removes the plain fill cells (``FILL_CELLS``, sg13g2_fill_1
and sg13g2_fill_2) and keeps the decap, because decap placed again against
the routed Metal1 would break M1.b. The repair's cells take the sites that the
fill held. Plain fill goes in last, at the finishing stage and again at the
end of the ECO. Metal density fill is not drawn, and dynamic drop was not
analysed.

Routing layers
==============

Signals, clock trunk included, are routed on Metal2 to Metal5, and Metal1 is
used inside the cells only. Metal1 to Metal5 get tracks on the cell grid, 0.48 um
across and 0.42 um along the rows, because the platform's tracks miss it.
Global routing holds back 30% of each layer's capacity in this stage, because
the routability-driven placer reads the same figures. The heavier Metal2 and
Metal3 figures belong to the routing stage.

Scan
====

``flow/scan.tcl`` replaces every flip-flop by its scan twin with ``scan_replace``
before the grid is built, because the command fails on this kit once the grid
exists. The two stages of every ``sync_cell`` and ``reset_sync`` keep their plain
flip-flops: the first stage is the one named ``stage1``, and the second is the
flip-flop that its output reaches. Every scan enable is connected to ``scan_en``
at once, so that placement sizes its tree. Until the eight chains are stitched
(see Scan chains), each scan input takes its own flip-flop's output, which
leaves no input open and no endpoint untimed. The ``scan_in`` ports drive
nothing until then, and ``scan_out`` is tied low in the RTL.

Constraints
===========

The two modes have one file each, ``constraints/slss_func.sdc`` and
``constraints/slss_shift.sdc``, and sign-off reads them one mode at a time. Both
set a 5% derate on cell and net delays, early and late.

The flow repairs both modes in one session from ``constraints/slss_flow.sdc``.
It reads the functional file, frees ``test_mode`` and ``scan_en``, adds
``clk_scan`` as a clock that is physically exclusive with the functional ones,
and times every port but the resets against ``clk_scan`` as well. While the flow
read the functional file, ``scan_en`` was a constant net that placement left
unbuffered, with 11,358 loads and a 58 ns transition, so shift timing failed by
102 ns and could not be repaired (run 005).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - definition
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
   * - ``clk_core``
     - func
     - port
     - 8.680
     - 0.261
     - 0.050
   * - ``clk_axi``
     - func
     - port, generated from ``clk_core`` divided by 2, edge-aligned
     - 17.360
     - 0.521
     - 0.050
   * - ``clk_rx``
     - func
     - port
     - 65.104
     - 1.954
     - 0.050
   * - ``clk_scan``
     - shift
     - port
     - 40.000
     - 1.200
     - 0.050

``clk_axi`` is timed with ``clk_core``, so the paths between the two are checked
as single-clock paths. ``clk_rx`` has no phase relation to the other clocks, and
its crossings are bounded (see `Exceptions`_). In ``shift`` every root
``clock_mux`` selects ``clk_scan``, so it is the only clock.

Case analysis
-------------

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - free
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_rx_n``
     - free
     - 1

No case value or disabled arc reaches a clock gate's enable. In ``func`` every
regional gate's ``GATE`` pin is a checked gating endpoint, and in ``shift`` its
``SCE`` pin, driven by ``scan_en``, is one.

Interfaces
----------

Every input is driven by sg13g2_buf_4. Outputs carry 10 fF, the AXI outputs
20 fF. Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), except on the ``rx_`` inputs, whose clock arrives with the
data and whose delays are taken against the ``clk_rx`` pin.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input min / max (ns)
     - output min / max (ns)
   * - ``rx_data``, ``rx_valid``
     - func
     - ``clk_rx`` at the pin
     - 2.0 / 29.3
     -
   * - ``s_axi_*``
     - func
     - ``clk_axi``
     - 0 / 8.7
     - 0 / 8.7
   * - ``res_tready`` in, ``res_tdata``, ``res_tvalid``, ``res_tlast``,
       ``sf_strobe`` out
     - func
     - ``clk_core``
     - 0 / 3.5
     - 0 / 3.5
   * - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out[6:0]`` out
     - func
     - ``clk_core``
     - 0 / 3.472
     - 0 / 3.472
   * - ``scan_out[7]`` out, the end of the chain of ``clk_rx`` flip-flops
     - func
     - ``clk_rx``
     -
     - 0 / 26.042
   * - every port but ``clk_scan``
     - shift
     - ``clk_scan``
     - 0 / 16.0
     - 0 / 16.0

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - reason
   * - ``set_max_delay 8.68 -ignore_clock_latency`` from ``rst_core_n``,
       ``rst_axi_n``, ``rst_rx_n``
     - func
     - The resets are asynchronous and reach only ``reset_sync`` and
       synchronizer chains. One ``clk_core`` period bounds them.
   * - ``set_false_path -hold`` from the three resets
     - func
     - Release is retimed in each domain, so no hold relation exists at the
       pins.
   * - ``set_max_delay 8.68 -ignore_clock_latency`` from ``clk_rx`` to
       ``clk_core`` and back
     - func
     - Samples cross in ``rx_fifo`` behind Gray pointers and synchronizers, and
       the pointers and the synchronized reset return the same way. One
       ``clk_core`` period bounds the data and pointer skew.
   * - ``set_false_path -hold`` between ``clk_rx`` and ``clk_core``, both ways
     - func
     - The clocks have no phase relation.
   * - ``set_case_analysis`` on ``test_mode``, ``scan_en`` and the resets
     - func, shift
     - These set the modes, as in `Case analysis`_.
   * - ``unset_case_analysis`` on ``test_mode`` and ``scan_en``
     - flow
     - Placement and repair then see the scan-enable net and the shift paths.
   * - ``set_clock_groups -physically_exclusive`` between ``clk_scan`` and the
       functional clocks
     - flow
     - The two meet only at the root ``clock_mux`` outputs, one at a time.

The crossing exceptions are written between clocks, not on pins, so that in
``shift``, where both sides run on ``clk_scan``, the same paths are timed with
hold checks and repaired. No exception is a blanket false path, and 8.68 ns is
the longest bound.

Checks
======

``make ci-flow`` fails when the placed database breaks one of these rules.
``flow/check.tcl`` reads it once for each mode at the slow corner.

* Every endpoint has a timed path. ``check_setup`` also lists an endpoint that
  only a reset reaches, and that one counts as timed when ``set_max_delay``
  bounds it. No register is unclocked, no loop is cut, and every generated
  clock reaches its master.
* No constraint matches nothing. OpenSTA only warns (``not found``) while the
  SDC is read, so the log is searched.
* There are eight SRAMs, each fixed, in R0 or MX, inside the core, on the 5 nm
  grid, and clear of each other and of the keep-out.
* Every supply pin is on ``VDD`` or ``VSS``, and ``check_power_grid`` finds
  both grids connected to every cell.

``scripts/check_floorplan.tcl`` then holds the database and the settings in
``flow/config.mk`` to the floorplan and scan targets, and prints one line for
each item. A DEF with the kit's LEFs can stand in for the database.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - keep-out
     - hard blockage on the south edge, a fifth of the width within two sites,
       a quarter of the height within one row, centred within two sites,
       Metal1 to Metal4 blocked over it, no instance and no row inside
   * - utilization
     - recorded cell area plus SRAM area over the core less the keep-out,
       52% within 0.5 points, and ``FLOORPLAN_UTILIZATION`` 0.52
   * - aspect
     - width over height 1.3 within 0.005, and ``FLOORPLAN_ASPECT`` 1.3
   * - pin sides
     - every pin placed, none on the south edge, ``rx_*``, ``clk_rx`` and
       ``rst_rx_n`` west, ``s_axi_*`` north, ``res_*`` and ``sf_*`` east,
       ``clk_core`` within two sites of the middle of the north edge
   * - macros
     - eight SRAMs in R0 or MX, at least 100 um in front of each pin edge and
       150 um where it faces another pin edge
   * - routing layers
     - ``MIN_ROUTING_LAYER`` Metal2 and ``MAX_ROUTING_LAYER`` Metal5, signal
       pins and wires on Metal5 or below, supply pins on TopMetal2
   * - scan chains
     - once ``scan_in`` drives anything, eight chains, each on one clock tree:
       six on ``clk_core``, one on ``clk_axi``, one on ``clk_rx``
   * - spare cells
     - every group fixed, with every cell kind, its gates do-not-touch, every
       input tied by the right tie and no output loaded, both flip-flops on
       one tree, a group on each regional tree and on the ungated branch,
       every row point outside the blockages within 150 um of a group centre,
       spare cells 0.7% to 1.5% of the placed cells

The utilization item needs the area that the floorplan recorded, and a DEF
has none, so it is not judged there. ``make check-floorplan-cases`` runs the
check on the bad inputs in ``tests/cases/floorplan/``, a DEF with a pin on the
south edge and a settings file with signals up to TopMetal1, and on the placed
database less its spare groups (``scripts/strip_spares.tcl``), and fails
unless each is rejected, the last by the spare item.

=====================================
Project checks
=====================================

Five targets of ``slss`` are measured by short scripts of the project, because
the sign-off command does not measure them. They cover the state of the
control outputs after reset, the clock tree figures, the checking of the
regional gate enables, the ratio of idle to full-load power and the shift of
every scan chain. Each script
works on a netlist or database that is named to it and prints its results as
``FIGURE name value limit PASS|FAIL`` lines. It exits non-zero when a figure is
over its limit, and also when an input is missing or a report cannot be read,
with a line that names the cause. A check that cannot run therefore never
passes.

The OpenROAD scripts open the design through ``scripts/check_session.tcl``. It
reads the kit's slow standard-cell Liberty (1.08 V, 125 C), the slow Liberty of
every SRAM master found in the database and the SDC of the mode. Parasitics
come from a SPEF when one is given. Otherwise they are estimated from
placement with the layer resistance and capacitance of the flow's IHP SG13G2
platform, and the scripts print which of the two was used. Derates are those
that the SDC sets.

A clock tree is taken as built when no net drives more than 64 register clock
pins. Before clock tree synthesis each regional gate drives every sink of its
region, which is thousands of pins, so a database without a tree cannot pass
for one. Clocks are propagated only when a tree is built, and without one the
clock figures are ideal and the clock report fails.

Reset state
===========

``scripts/xcheck_reset.sh`` simulates ``slss`` in four states with Icarus
Verilog and the bench ``tests/xcheck/xcheck_tb.sv``. It fails when a control
output is unknown (X or Z) after reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - bench setting
   * - ``clk_core``
     - 8.680 ns
   * - ``clk_axi``
     - 17.360 ns, rising with every other rising edge of ``clk_core``
   * - ``clk_rx``
     - 65.104 ns, first rising edge at 1.913 ns
   * - ``clk_scan``
     - 40 ns
   * - resets
     - all three low from time 0 for 40 ``clk_core`` cycles, then released
       together 1 ns after a ``clk_core`` edge
   * - run
     - 400 ``clk_core`` cycles after the release
   * - inputs
     - ``test_mode``, ``scan_en``, ``scan_in``, ``rx_valid``, ``rx_data``
       and every AXI address, data, strobe and valid at 0, ``s_axi_bready``,
       ``s_axi_rready`` and ``res_tready`` at 1
   * - sampling
     - every falling edge of ``clk_core`` from the fourth cycle of the reset

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - outputs
     - may be unknown
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``, ``res_tvalid``, ``res_tlast``,
       ``sf_strobe``
     - never
   * - ``scan_out``
     - while ``scan_en`` is low
   * - ``s_axi_bresp``
     - while ``s_axi_bvalid`` is low
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - while ``s_axi_rvalid`` is low
   * - ``res_tdata``
     - while ``res_tvalid`` is low

The interface specification gives the data outputs no value while their valid
is low, so an unknown value there is only noted in the log. ``res_tdata`` has
no reset and is unknown until the first result. Once the chains are stitched,
``scan_out`` shows the last flip-flop of each chain, a register without reset,
so it is judged like a data output with ``scan_en`` as its valid. The control
outputs are also
checked in the last cycles of the reset, because no port may accept a
transfer while the logic behind it is in reset.

Without an argument the script simulates the RTL files that ``design.json``
lists. Given a netlist, it simulates the netlist instead. The kit's cell models
(``sg13g2_stdcell.v`` with ``sg13g2_udp.v``) are compiled in both cases,
because the ``clock_gate`` and ``clock_mux`` wrappers instantiate kit cells,
and so are the behavioural models of every SRAM that ``design.json`` names,
with ``FUNCTIONAL`` defined. Assertions are left out (``-gno-assertions``).
Icarus does not parse ``|->`` or ``|=>`` even then, so an assertion in the RTL
must be written in the form ``!(a) || b`` or as an immediate assertion.

.. code-block:: sh

   scripts/xcheck_reset.sh
   scripts/xcheck_reset.sh build/slss/results/6_final.v
   scripts/xcheck_reset.sh --self-test

The self-test copies the RTL, ties the reset input of the core's reset
synchronizer (``u_reset_core``) high in the copy of ``slss.sv`` and requires
the check to fail on it with an unknown control output.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - variable
     - default
     - use
   * - ``XCHECK_DESIGN``
     - ``design.json``
     - design description, whose files are relative to its folder
   * - ``XCHECK_WORK``
     - ``build/xcheck``
     - compiled simulation and logs

Clock figures
=============

``scripts/clock_report.tcl`` takes from the timer the late latency of every
register clock pin at its active edge, counted from its own clock's source
edge. The sinks are the flip-flops, latches and SRAM clock pins, gated or not,
and every figure is computed from their arrivals. Each sink's latency is
written to ``clock_arrivals.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - figure
     - measured as
     - limit (ns)
   * - ``clk_core_insertion_ns``
     - latest ``clk_core`` sink
     - 2.700
   * - ``clk_core_skew_ns``
     - latest less earliest ``clk_core`` sink
     - 0.600
   * - ``clk_rx_skew_ns``
     - latest less earliest ``clk_rx`` sink
     - 0.500
   * - ``gate_window_ns``
     - latest less earliest arrival at the ``CLK`` pins of
       ``u_gate_search``, ``u_gate_capture``, ``u_gate_demod`` and
       ``u_gate_decoder``
     - 0.150
   * - ``clk_axi_mean_offset_ns``
     - mean ``clk_axi`` sink less mean ``clk_core`` sink, limit on its
       magnitude
     - 0.600

The specification asks for the ``clk_axi`` registers to be balanced to the
mean latency of ``clk_core`` but gives no tolerance. The script holds the
offset to the ``clk_core`` skew limit, because a path between the two clocks
sees the offset as skew.

Each gate is the one ``sg13g2_slgcp_1`` instance whose name starts with
``u_gate_`` and the region's name. The report fails when a region has none or
more than one, when the SDC defines no ``clk_core``, ``clk_axi`` or
``clk_rx``, or when one of them reaches no register.

.. code-block:: sh

   CLOCK_DB=build/slss/results/6_final.odb CLOCK_SPEF=build/slss/results/6_final.spef \
     openroad -exit -no_init -threads 2 scripts/clock_report.tcl

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - variable
     - default
     - use
   * - ``CLOCK_DB``
     - none
     - database with a built clock tree
   * - ``CLOCK_SPEF``
     - none
     - parasitics, estimated from placement when not given
   * - ``CLOCK_SDC``
     - ``constraints/slss_func.sdc``
     - SDC files of the mode, read in order
   * - ``CLOCK_OUT``
     - ``build/clock_report``
     - folder for ``clock_arrivals.tsv``

Gate enables
============

``scripts/enable_report.tcl`` shows that the enable of each regional gate is a
checked gating endpoint, the ``GATE`` pin in ``func`` and the ``SCE`` pin in
``shift``. Each mode is timed in an OpenROAD session of its own, which the
script starts. An enable is checked when all of the following hold:

* the pin carries no constant, whether from case analysis or from a tie,
* no timing arc into or out of the pin is disabled,
* a constrained setup check and a constrained hold check end at the pin.

The report gives a table with the setup and hold slack and the capture clock
of each enable, and prints ``FIGURE checked_enables_func`` and
``FIGURE checked_enables_shift`` with a limit of 4. Every constant and disabled
arc on any pin of a gate is listed as well, so the test enable held at 0 in
``func`` appears there as expected. The slacks are taken at the slow corner
and are judged by sign-off timing at every corner, not by this script. With no
tree built they are taken with ideal clocks, which leaves out the early
arrival of the gate clock that sets the budget of the ``func`` check, and the
report says so.

.. code-block:: sh

   ENABLE_DB=build/slss/results/6_final.odb ENABLE_SPEF=build/slss/results/6_final.spef \
     openroad -exit -no_init -threads 2 scripts/enable_report.tcl

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - variable
     - default
     - use
   * - ``ENABLE_DB``
     - none
     - database
   * - ``ENABLE_SPEF``
     - none
     - parasitics, estimated from placement when not given
   * - ``ENABLE_FUNC_SDC``
     - ``constraints/slss_func.sdc``
     - SDC files of ``func``
   * - ``ENABLE_SHIFT_SDC``
     - ``constraints/slss_shift.sdc``
     - SDC files of ``shift``

Idle ratio
==========

The idle ratio is the standard-cell power of the idle window over that of the
full-load window, both on the final netlist with its extracted parasitics at
the slow corner, with activity from the workload run. Standard-cell power is
the design's total less its macro and pad groups, so it includes the clock
tree and the regional gates. The limit is 15%.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - window
     - starts at
     - ends at
     - gates
   * - ``full_load``
     - ``full_load_from_ns``, the first ``STATUS`` poll with all four gates
       open
     - ``full_load_to_ns``, the arrival of the subframe's last sample
     - all four open
   * - ``idle``
     - ``idle_from_ns``, once every gate has closed after the result
     - ``idle_to_ns``, 0.1 ms later, with samples still arriving
     - all four closed

The bench prints the four bounds as ``FIGURE`` lines in the workload run. The
figure is then made in three steps.

#. ``scripts/gate_workload.sh`` simulates the workload run on the final
   netlist with Verilator, without delays and with ``clk_core`` at the SDC's
   period. The bench must pass. A module bound into the bench
   (``tests/power/workload_dump.sv``) opens a VCD of ``slss_tb.dut`` when a
   ``STATUS`` read first shows all four gates open, and the dump runs to the
   end of the run.
#. The same script cuts each window out of the dump with
   ``scripts/vcd_window.py``, which restarts its time at 0 with every
   signal's value at the window's start, writes the window's name and bounds
   into the file, and fails when the dump does not reach the window's end.
#. ``scripts/idle_ratio.tcl`` reads the final database, its SPEF and the
   ``func`` SDC, then each window's VCD, and takes the power of each.

.. code-block:: sh

   scripts/gate_workload.sh build/slss_eco/results/6_final.v
   scripts/gate_workload.sh --self-test build/slss_eco/results/6_final.v
   IDLE_DB=build/slss_eco/results/6_final.odb IDLE_SPEF=build/signoff/final/parasitics/slow_1p08V_125C.spef \
     IDLE_FULL_VCD=build/checks/full_load.vcd IDLE_IDLE_VCD=build/checks/idle.vcd \
     openroad -exit -no_init -threads 2 scripts/idle_ratio.tcl

``make idle-ratio`` runs the first and last commands.

Gate-level simulation
---------------------

The cell models are made from the kit's Liberty by Yosys ``read_liberty``, as
for the scan shift check, with ``tests/scan/sg13g2_slgcp_1.v`` for the
regional gates. The SRAMs are the kit's behavioural models with
``FUNCTIONAL`` defined. Only the pins of each cell are traced, because the
power tool takes a pin's activity from the scope of its instance and has no
use for the inner nets of a model, which would only enlarge the dump.

Registers and memories start at random values (``+verilator+rand+reset+2``,
seed 11). In a two-state simulation a reset that starts at 0 has no falling
edge, and the regions behind the closed gates get no clock during reset, so
they would keep their random state. The build therefore uses
``--x-initial-edge``, which fires the edges that a four-state simulator sees
from X at time 0. Without it the workload failed on 13 of 40 seeds on the RTL
(with its assertions switched off) and on 5 of 11 seeds on the netlist,
mostly with no result after 200,000 cycles. With it every one of those seeds
passes.

The bench's main process becomes one coroutine of about 226,000 lines of C++,
which the compiler had not finished optimizing after 27 minutes. Its file is
therefore compiled without optimization, in about 90 s, and the rest at
``-O1``.

The script exits with 1 and a line that names the cause when the bench fails
(``BENCH FAIL``, a failed assertion or a Verilator error), when the bench
gives no verdict or no window bounds, when the dump starts after the
full-load window, when the netlist holds a cell without a model or is not
one module ``slss``, when the build or the simulation fails or runs past its
time limit, and when a window cannot be cut. A net named like an instance is
renamed in the simulated copy (``_net`` appended) and the instance keeps its
name, because the power tool finds its pins by it.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - variable
     - default
     - use
   * - ``GATE_WORKLOAD_WORK``
     - ``build/power``
     - cell models, compiled simulations, the full dump and logs
   * - ``GATE_WORKLOAD_OUT``
     - ``build/checks``
     - ``workload.log``, ``full_load.vcd`` and ``idle.vcd``
   * - ``GATE_WORKLOAD_THREADS``
     - 4
     - parallel jobs of Verilator and of the C++ build
   * - ``GATE_WORKLOAD_TIMEOUT``
     - 7200
     - limit in seconds on Verilator, the C++ build and the simulation, each
   * - ``GATE_WORKLOAD_KEEP``
     - unset
     - when set, the full dump is kept

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - self-test case
     - input
     - expected failure
   * - ``missing``
     - a netlist that does not exist
     - refused before anything is built
   * - ``stuck``
     - the netlist with the ``D`` input of the flip-flop behind
       ``res_tdata[63]`` tied to 0
     - the bench fails

The power script fails when a window gives activity to fewer than 95% of the
pins, when a gate's ``GCLK`` toggles in the idle window or stays still in the
full-load window, when the file given for one window holds the other, and
when no SPEF is given, in which case the ratio is printed but not judged.
``IDLE_SCOPE`` names the instance of ``slss`` in the dump (``slss_tb/dut`` by
default) and ``IDLE_SDC`` the SDC files (``constraints/slss_func.sdc``).

Runs
----

The three steps have run on a netlist written from the flow's database after
clock tree synthesis (``4_cts.odb``), with the scan chains, the regional gates
and the clock tree, and then on the routed netlist (``6_final.v``). The power
of the first was taken with parasitics estimated from placement, so its ratio
is printed but not judged. The routed database was read with the SPEF of the
flow's own extraction (``6_final.spef``), not with the slow-corner SPEF of the
sign-off run, which did not exist yet, so its ratio is also an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - result
   * - netlist after clock tree synthesis, 110,071 cells
     - the bench passes (59.984 search cycles a sample, result 6,272 cycles
       after the last sample), build 465 s with four jobs, simulation 69 s,
       dump of 378 MB, windows of 183 MB and 34 MB
   * - its database, parasitics estimated
     - full load 98.129 mW, idle 9.986 mW, ``idle_ratio_pct`` 10.18, not
       judged
   * - routed netlist, 110,236 cells
     - the bench passes, build 532 s, simulation 115 s
   * - routed database with the flow's SPEF
     - full load 97.764 mW, idle 9.879 mW, ``idle_ratio_pct`` 10.10, PASS
   * - self-test on the netlist after clock tree synthesis
     - ``missing`` is refused, ``stuck`` fails with the header beat
       ``0x2d8a600060200852`` lacking the tag, in 9 min 49 s

Every pin is annotated in both windows. The full-load window runs from
1,350,318 ns to 1,401,208 ns and the idle window from 1,455,728 ns to
1,559,888 ns. The script takes 11 to 15 minutes, and ``make idle-ratio`` on
the routed netlist and database took 18 minutes. The activity comes from a
simulation without delays, so glitches are not counted in either window.

Scan shift
==========

``scripts/scan_shift.sh`` checks the eight scan chains of the final netlist
against the chain report that the flow writes (``reports/scan_chains.rpt``).
The report holds, for each chain, a header line ``chain I CLOCK LENGTH``
followed by the ``LENGTH`` instance names of its scan flip-flops in shift
order, the first one taking ``scan_in[I]``. The check has two parts, and a
chain passes only when both pass.

The first part is a trace of the netlist in ``scripts/scan_shift.py``. Each
chain is followed backwards from ``scan_out[I]`` through buffers, delay
cells, inverters and ``assign`` statements to the ``Q`` pin of a scan
flip-flop, then from that flip-flop's ``SCD`` pin in the same way, until
``scan_in[I]`` is reached. The clock pin of every flip-flop is traced through
the tree and the regional gates to the root ``clock_mux`` (``u_mux_core``,
``u_mux_axi`` or ``u_mux_rx``). A scan flip-flop is any cell with ``SCD``
and ``SCE`` pins.

The second part simulates shift mode with Verilator. Every chain is shifted
at once with its own pseudo-random pattern, and every bit that leaves
``scan_out[I]`` is compared with the bit that entered ``scan_in[I]``
``LENGTH`` cycles earlier, where ``LENGTH`` is the report's. The pattern is
the output of a 32-bit Galois LFSR (polynomial ``0x04C11DB7``) with a seed of
its own for each chain.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - item
     - checked
     - limit
   * - report
     - every line is a header or an instance name, each chain from 0 to 7
       appears once, its clock is ``clk_core``, ``clk_axi`` or ``clk_rx``,
       and it lists as many names as its header says
     - no line unread
   * - order
     - the flip-flops met by the trace, in shift order
     - the report's names, exactly
   * - length
     - the number of flip-flops met by the trace
     - the report's length
   * - clock
     - the root ``clock_mux`` of every flip-flop in the chain
     - the report's clock
   * - clocks
     - chains on each clock
     - 6 on ``clk_core``, 1 on ``clk_axi``, 1 on ``clk_rx``
   * - inversions
     - inverters and ``Q_N`` pins between ``scan_in[I]`` and ``scan_out[I]``
     - an even number
   * - coverage
     - the sum of the report's lengths, and the flip-flops that lie on a
       traced chain
     - both equal to the number of scan flip-flops in the netlist
   * - shift
     - bits compared at ``scan_out[I]``, and bits that differ
     - 2 x the longest chain + 16 compared for every chain, none differ

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - bench setting (``tests/scan/scan_shift_tb.sv``)
   * - ``clk_scan``
     - 40 ns, first rising edge at 20 ns
   * - ``clk_core``, ``clk_axi``, ``clk_rx``
     - held at 0
   * - ``test_mode``, ``scan_en``
     - 1
   * - resets
     - all three held at 1
   * - other inputs
     - 0
   * - start
     - 8 cycles before the first bit, because the reset synchronizers hold
       their registers in reset for the first two edges
   * - drive and compare
     - at each falling edge of ``clk_scan``, ``scan_out`` is compared first
       and ``scan_in`` is then driven
   * - run
     - 2 x the longest chain + 16 bits, then as many cycles as the longest
       chain

The cell models are made from the kit's Liberty at run time by Yosys
``read_liberty``, which gives flip-flops as nonblocking processes and buffers
as continuous assignments. The kit's own Verilog models are not used, because
their zero-delay primitive flip-flops race the buffered clock and lose bits.
Liberty gives the regional clock gate (``sg13g2_slgcp_1``) no function, so
its model is ``tests/scan/sg13g2_slgcp_1.v``. The SRAMs are in no chain and
are replaced by stubs with every output at 0, made at run time from the port
lists of the kit's models.

Verilator simulates two states. Registers start at random values, so the
first ``LENGTH`` bits out of each chain are not compared. An undriven or
unknown scan input therefore reads as 0 or 1 in the simulation, and the trace
is what reports it. Because ``scan_en`` and every other input but
``clk_scan`` and ``scan_in`` are constants, Verilator selects ``SCD`` in
every flip-flop at build time and drops the functional logic, so the
simulation takes well under a second and the build takes most of the time.

Instance names in the report may be written as the database gives them, with
a backslash before each bracket (``line_q\[54\]``), or as in the netlist. The
database also allows an instance to share its name with a net, which Verilog
does not. Such an instance is renamed (``_instance`` appended) in a copy of
the netlist that only the simulation reads, and the script prints a note.

The script prints one line for each chain, ``chain I CLOCK LENGTH PASS`` or
``FAIL``, with the causes of a failure indented below it, and a last line
``scan_shift: PASS`` or ``scan_shift: FAIL``. It exits with 1 when any chain
fails, when a file is missing, when a report line cannot be read, when the
netlist holds a cell without a model, and when the build or the simulation
fails or runs past its time limit.

.. code-block:: sh

   scripts/scan_shift.sh build/slss/results/6_final.v build/slss/reports/scan_chains.rpt
   scripts/scan_shift.sh --self-test build/slss/results/6_final.v build/slss/reports/scan_chains.rpt

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - variable
     - default
     - use
   * - ``SCAN_WORK``
     - ``build/scan``
     - cell models, compiled simulations and logs
   * - ``SCAN_THREADS``
     - 2
     - parallel jobs of the C++ build
   * - ``SCAN_TIMEOUT``
     - 1200
     - limit in seconds on the build and on the simulation, each

The self-test makes its bad inputs from the netlist and report that it is
given, and requires each to fail as listed. It prints one line for each bad
input that failed as required, with the path of its log, and ends with
``scan_shift: self-test PASS``. A bad input's log, which holds ``FAIL``
lines when the self-test passes, is printed only when the self-test fails on
that input.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - case
     - input
     - expected failure
   * - ``swapped``
     - the ``SCD`` connections of the flip-flops at one third and two thirds
       of chain 0 exchanged
     - chain 0 alone, in the trace and in the shift
   * - ``cut``
     - the ``SCD`` of the flip-flop in the middle of chain 7 tied to 0
     - chain 7 alone, in the trace and in the shift
   * - ``garbled``
     - the report with the length cut from the header of chain 7
     - the line cannot be read
   * - ``missing``
     - a netlist that does not exist
     - missing file

The check has run on the stitched netlist after clock tree synthesis and hold
repair, with its chain report, and on the placed netlist before stitching with
the same report. The stitched netlist has 110,408 cells and 11,326 scan
flip-flops, with 459 hold delay cells and 16 port buffers on the scan paths.
It names 17 trunk buffers like their output nets, so the note above appears.
The run takes about 110 s with two build jobs, of which the Verilator build
takes about 100 s and the simulation under a second. The self-test passes on
the stitched netlist in about 4 minutes, because it builds two simulations.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - result
   * - stitched netlist
     - every chain passes, 3,678 bits compared on each
   * - placed netlist before stitching
     - every chain fails, because each ``scan_out`` is driven by a tie cell
       and each ``SCD`` takes its own flip-flop's output
   * - ``swapped``
     - chain 0 fails, the trace meets 1,221 of its 1,831 flip-flops and
       1,855 of 3,678 bits differ
   * - ``cut``
     - chain 7 fails, the trace stops at the tied ``SCD`` after 113 of 225
       flip-flops and 1,867 of 3,678 bits differ
   * - ``garbled``, ``missing``
     - the check stops before the simulation

The same bench and models were also run once on the stitched netlist with
Icarus Verilog, which simulates four states. Every chain passed with no
unknown bit at ``scan_out`` after the first ``LENGTH`` cycles, in 15 minutes,
which is why Verilator is used for the check.

Bad inputs
==========

Every script is seen to fail on a bad input. ``scripts/check_cases.sh`` runs
the cases below on a placed database without a clock tree and fails when any
of them passes or fails for another reason. The SDC cases in
``tests/cases/checks/`` are read after the mode's own SDC.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - case
     - input
     - expected failure
   * - ``xcheck_self_test``
     - RTL copy without the core reset
     - unknown control outputs
   * - ``clock_no_tree``
     - placed database
     - no clock tree is built
   * - ``clock_shift_mode``
     - ``shift`` SDC
     - no ``clk_core`` defined
   * - ``enable_func_arc_disabled``
     - ``enable_func_arc_disabled.sdc``
     - gating arcs of ``u_gate_decoder`` disabled
   * - ``enable_func_false_path``
     - ``enable_func_false_path.sdc``
     - no check at ``u_gate_demod/GATE``
   * - ``enable_shift_scan_en_held``
     - ``enable_shift_scan_en_held.sdc``
     - every ``SCE`` held at 0 in ``shift``
   * - ``window_past_end``
     - ``window_short.vcd`` with a window past its end
     - window not covered
   * - ``idle_window_swapped``
     - the idle window given as full load
     - window named wrongly

.. code-block:: sh

   CASES_DB=build/slss/results/3_place.odb scripts/check_cases.sh

The floorplan check's routing-layer item reads wires, so its bad input needs a
routed database and is made by hand. ``tests/cases/checks/routed_topmetal.tcl``
adds a signal wire on TopMetal1, and the check fails on the result with
``FAIL routing layers bad_topmetal_net routed on TopMetal1`` (run 014's
database).

The floorplan check's spare item is failed on the placed database less its
spare groups, which ``scripts/strip_spares.tcl`` writes inside ``make
check-floorplan-cases``; the target fails unless the check reports ``FAIL
spare cells`` (run 027's database). The abstract check runs on four small
abstracts in ``tests/cases/lef/`` against a DEF that holds the die and the
keep-out (``make lef-check-cases``, in CI): the abstract with the keep-out
free passes, and release 1.0's form, an abstract with the box cleared from
Via4 up and one whose OVERLAP footprint is the whole outline each fail.
``scripts/release_ready.py``, which ``make release`` runs first, failed on
an early sign-off report (verdict PARTIAL).

What has been run
=================

On run 028's ECO database (before the ECO's hold round) every own check
passed: reset state, clock figures (insertion 2.471 ns, ``clk_core`` skew
0.554 ns, ``clk_rx`` skew 0.164 ns, gate window 28 ps, ``clk_axi`` offset
0.091 ns), gate enables, the floorplan check with its spare item, scan shift
with its self-test, idle ratio 9.72% and the directed bench runs on the final
netlist. The runs below are those of release 1.0's flow.

On the ECO databases of runs 023 and 020, with the sign-off command's
slow-corner SPEF of each (``make own-checks``; runs 019, 016 and 014 are in
their run records):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - run 023
     - run 020
   * - reset state
     - PASS on the final netlist
     - PASS on the final netlist
   * - clock figures
     - PASS: insertion 2.341 ns, ``clk_core`` skew 0.411 ns, ``clk_rx``
       skew 0.071 ns, gate window 23 ps, ``clk_axi`` offset 0.150 ns
     - PASS: insertion 2.364 ns, ``clk_core`` skew 0.363 ns, ``clk_rx``
       skew 0.076 ns, gate window 87 ps, ``clk_axi`` offset 0.246 ns
   * - gate enables
     - PASS: ``GATE`` setup slack 5.502 to 6.044 ns, ``SCE`` 18.590 to
       19.553 ns, all eight checked
     - PASS: ``GATE`` setup slack 5.675 to 6.099 ns, ``SCE`` 18.552 to
       19.096 ns, all eight checked
   * - floorplan
     - PASS, 64.28% as placed, SRAMs, pins, keep-out and layers
     - PASS, 64.34% as placed, SRAMs, pins, keep-out and layers
   * - scan shift
     - PASS: 8 chains, 11,326 scan flip-flops, with the self-test
     - PASS: 8 chains, 11,326 scan flip-flops
   * - idle ratio
     - PASS, 9.69% (9.399 mW idle, 96.970 mW at full load)
     - PASS, 9.62% (9.300 mW idle, 96.684 mW at full load)
   * - directed bench runs on the final netlist
     - PASS: stream_break, registers, offset_high, offset_low, crc_fail
     - PASS: stream_break, registers, offset_high, offset_low, crc_fail

The RTL passes the reset check as well, and its self-test fails as it must.

The checks of a metal-only change have bad inputs of their own, made from
release 1.1's sign-off database by ``tests/cases/checks/eco_mock.tcl``
(``MOCK_KIND`` ``good``, ``moved``, ``clock`` or ``cells``). The change view
(``scripts/handoff_eco.tcl``, ``make eco-view``) passes the unchanged
database and the good mock, and fails a moved cell, a touched clock net, and
added, removed and resized cells. The floorplan check's spare item passes
the good mock, and fails a used spare flip-flop moved off its site, one cut
from its clock, a used spare left placed and not fixed, and two instances
that claim one spare. ``eco/faults.py`` failed the ECO's routing rounds of
run 030 that left a short or a spacing fault on a touched net.

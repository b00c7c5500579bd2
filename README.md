# Pulasan-SLSS

Pulasan-SLSS is the LTE-V2X sidelink synchronization and broadcast-channel
receiver of the V2X modem, hardened as one flat block `slss` in IHP SG13G2 at
115.2 MHz. It takes 12-bit I/Q samples at 15.36 Msps, decimates them to the
central six resource blocks, searches for the primary sidelink sync signal
with `BIN_LANES` frequency lanes, demodulates the sync subframe (FFT,
secondary detection over 168 IDs, DMRS channel estimate, 72-point inverse DFT,
QPSK demapping) and decodes the broadcast channel with a wrap-around Viterbi
decoder and CRC-16. Results leave on a 64-bit stream, and software controls
the block over AXI4-Lite. Four regional clock gates (search, capture,
demodulation, decoder) close the regions between the 160 ms sync windows.

![routed slss, run 020](runs/020-routed-small.png)

The block is **not signed off**. The last full sign-off run from a clean
checkout is run 019 (`make signoff RUN=019 RECORD=--record`, commits 2dd6b2b
to 2a53047). Its flow met every clock figure and routed with no overflow and
no violation, but its timing ECO left eight trunk nets open and seven
capture-column nets over the slew limit, and 57 rows had been left whole
across one SRAM, whose Metal1 rails the LVS found on the SRAM's own Metal1.
Run 020 repeated the ECO on run 019's routed database with those three causes
fixed and ran every sign-off check but `drc`, `mutants` and `record`: 26
passed and only `slack` failed (setup -0.653 ns at 8 decoder endpoints, on a
fanout buffer that the ECO had sized without its wire; `levels` and `faults`
have nothing to judge here). `drc` has run only on run 019's database. Run 021
left the two weakest buffers out of the ECO and got a delay cell on the same
net (-0.783 ns). Run 022 left the delay cells out of that repair too (commit
37ce0b3) and met setup, +0.066 ns at the slow corner; its database has been
through `parasitics`, `slack`, `electrical`, `clocks` and `routing` only, and
passed them. The
rows are cut at their cause (commit 93772e5), which needs a new run from the
floorplan. Every open
item stands in `signoff/pending` with its figure.

## Targets and results

Figures from run 020 (the ECO database of run 019) unless the row names
another run; the own checks read the sign-off command's slow-corner SPEF.

| target | limit | measured | run |
|---|---|---|---|
| search throughput | at most 60 cycles a sample | 59.984 | bench `test=workload`, run 020 |
| result latency | at most 11,520 cycles | 6,272 | bench `test=workload`, run 020 |
| bench runs | all pass | 18 of 18 bench items, 24 of 24 gate-level items, five directed runs on the final netlist | run 020 |
| coverage, lines / branches | at least 90% / 90% | 98.75% / 97.94% | run 020 |
| mutants caught | 85% of 30, 70% of 20 | 93.3% and 85% (passes in run 019; five survivors, doc/verification.rst) | CI run of commit e9eb056 |
| synthesized logic cells (size check) | at most 96,000 | 86,417 | run 020 |
| cells as placed | about 32,000 (the plan's estimate) | 110,168 | run 020 |
| starting utilization | 52% | 51.88% (64.34% as placed) | run 019 |
| global route overflow | none | 0 | run 019 |
| detailed route violations | none | 0 after the flow's route and after the ECO | runs 019, 020 |
| insertion delay, `clk_core` | at most 2.7 ns | 2.364 ns | run 020 |
| skew, `clk_core` | at most 0.6 ns | 0.363 ns | run 020 |
| skew, `clk_rx` | at most 0.5 ns | 0.076 ns | run 020 |
| regional gate arrival window | at most 150 ps | 87 ps | run 020 |
| gate enables checked | 4 in `func`, 4 in `shift` | 4 and 4, `GATE` setup slack 5.675 to 6.099 ns, `SCE` 18.552 to 19.096 ns | run 020 |
| idle power ratio | at most 15% of full load | 9.62%: standard cells 9.300 mW idle (1,455,728 to 1,559,888 ns of the workload) against 96.684 mW at full load (1,350,318 to 1,401,208 ns) | run 020 |
| static IR drop | at most 3% per rail | VDD 0.21%, VSS 0.20%, with ideal supplies at the TopMetal2 pins (the top's drop adds to it) | run 020 |
| setup, `func`, slow corner | no negative slack | +0.066 ns (run 020: -0.653 ns at 8 of 23,071 endpoints) | run 022 |
| hold, both modes, every corner | no negative slack | met, worst 0.043 ns (`shift`, fast corner) | run 020 |
| LVS | clean | clean, 13 of 13 items | run 020 |
| DRC | clean | not clean in run 019: 13,113 M1.b, 5,852 M1.e, 164 NW.b1 and 3 NBL.b, all over the capture bank 3 SRAM where its rows' rails crossed it, and 26 minimum-area faults on the open trunk nets (read from the deck's reports before the check ended); not run on run 020 | run 019 |
| die area (goal) | at most 3,850,000 um2 | 3,846,247 um2 | runs 019, 020 |

## Closed and open

Closed on run 020's database: the floorplan keeps every store off the paths
between a unit and its pins (doc/flow.rst, SRAMs), with `result_out` at the
east pins; floorplans and trees are judged at global route (`make probe`);
every clock figure, the `shift` port skew and hold at every corner are met;
chain 7 ends in its own domain, so `crossings` passes; every cell is powered
(`grid`, `ir`); no slew, capacitance or fanout miss is left (`electrical`);
routing and LVS are clean.

Setup in `func` is met on run 022's database (+0.066 ns), which has not yet
been through the other checks.

Open, each in `signoff/pending`: DRC of an ECO database; a full `make
signoff` from a clean checkout with the row fix of commit 93772e5, recorded;
and release 1.0, which waits for a run that passes.

## Using the repository

Tools the project needs: the installed `signoff` command (version 1.6d, the
project's sign-off; nothing in the repository wraps or replaces its checks),
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`),
Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the IHP SG13G2
PDK (`PDK_ROOT`). `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, unit tests, reset check, bench, coverage and mutants (6 cores) beside the flow through placement in `build/ci` (8 cores), then the flow and floorplan checks and the early sign-off on that placement |
| `make bench` | `signoff run signoff/slss.toml --only lock,design,bench` |
| `make coverage` | `signoff run signoff/slss.toml --only lock,coverage` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place`, `make cts`, `make route` | the flow into `build/slss`, to the stage named |
| `make probe` | global route of the tree database with setup in both modes and the clock report at that stage (`build/slss/probe`) |
| `make layout` | the flow to the routed database and the GDS in `build/slss` |
| `make layout-parasitics` | the sign-off command's extraction of the routed database (`-D final=build/slss --only parasitics`), which the ECO repairs against |
| `make eco` | the timing ECO on the routed database into `build/slss_eco`: repair against that extraction, incremental routing, fill and the GDS; sign-off reads its `6_final.odb` and `6_final.gds` |
| `make final-parasitics` | the sign-off command's extraction of the ECO's database into `build/signoff/final`, which the own checks and the views read |
| `make signoff RUN=NNN` | `make final-parasitics`, then the full sign-off run (log in `build/signoff/slss.log`) with every own check (`make own-checks`) and the hand-off views (`make views`) beside it; `RECORD=--record` renews `runs/signoff.csv` |
| `make own-checks` | floorplan, clock figures, gate enables, idle ratio (with the gate-level workload run), reset state, scan shift and the directed bench runs on the final netlist |
| `make views VIEWS_RUN=NNN` | the hand-off views of the sign-off database (below) |

`FLOW_CORES` (default 8) sets the flow's threads and `CORES` (default 8) the
sign-off command's jobs, so that runs repeat with the same counts.

CI (`.ci/run`) installs what it uses and runs `make ci`. CI places without
the timing- and routability-driven passes of global placement, which take 10
of the flow's 12 placement minutes; the checks that it runs on the placed
database read constraints, taps, macros, pins and chains, which those passes
do not change. Its last full run took 20 min 16 s.

## Hand-off views

`make views` (part of `make signoff`) writes into `build/slss/views`, from
the database that sign-off reads and the sign-off command's extraction of it; the
tables in `doc/integration.rst` were last written from run 020's views:

| file | view |
|---|---|
| `slss.gds` | layout |
| `slss.lef` | abstract |
| `slss_slow.lib`, `slss_fast.lib` | timing models at 1.08 V, 125 C and 1.32 V, -40 C, one corner a session |
| `slss.v`, `slss.pg.v` | final netlist, without and with supply pins |
| `slss_slow.spef`, `slss_fast.spef` | parasitics at the sign-off corners |
| `slss_func_slow.sdc`, `slss_func_fast.sdc`, `slss_shift_slow.sdc`, `slss_shift_fast.sdc` | the constraints of each mode, self-contained, with the outside latencies written as numbers from the run |
| `slss_trunk_plan.rst`, `slss_pins.rst` | trunk plan, gate sites and latencies; pin map, supply pins and keep-out |

`doc/integration.rst` is what an integrator reads: clocks and the latencies
that the top balances to, resets, port budgets, the pin map, supplies and the
IR-drop share, the keep-out, scan and the programming sequence, and the known
limitations.

## RTL freeze

The RTL (`rtl/`, `design.json`) is frozen at commit 68f5c7b. A later change to
it needs a reason from a timing or sign-off report, a review finding or a
failing test, stated in its commit message.

## Documents

The specification is `doc/plan.rst` (units, budgets, memories, clocking,
resets, scan, sizing) with `doc/interface.rst` (ports, registers, result
beats, resets, concurrent requests) and the unit documents in `doc/units/`.
`doc/flow.rst` derives the floorplan and lists the constraints,
`doc/design_review.rst` keeps the plan's review, `doc/verification.rst` the
test plan, `doc/model.rst` the reference model, `doc/checks.rst` the
project's own checks and `doc/integration.rst` the integration notes.
`runs/` records each run that decided something.

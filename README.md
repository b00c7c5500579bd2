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

![routed slss_eco, run 047](runs/047-routed.png)

**Signed off: release 1.6 is commit c993616.** Run 047
(runs/047-release-1-6.rst) was a clean checkout's uninterrupted `make
signoff FLOW_CORES=12 CORES=12 RUN=047 RECORD=--record` at that commit,
beside the locked limits. It gave SIGNOFF PASS for `slss`: 29 checks passed,
and `frozen`, `rebuilt`, `levels`, `faults` and `record` were not applicable
(`record` wrote the run's figures to `runs/signoff.csv`). Every own check
and every hand-off view step passed, and the run's output holds no make
error and no `FAIL` line (its exit status was not kept). `make release` then
gave SIGNOFF PASS on the same database (30 checks, `record` 21 of 21 against
the run's own figures) and exited with 0. `signoff/pending` is empty. The
commits after c993616 change only the README, doc/integration.rst's tables
and figures, doc/interface.rst's `ID` table and the run records in `runs/`.

Release 1.6 changes the design in two places, and `ID` with them:

- The sequencer accepts a confirmation only while the capture store holds
  its primary windows: the store's run must have begun at or before
  `confirm_index`, no release may have ended it, and the store must not yet
  have overwritten that sample. Any other confirmation is dropped, counted
  in `CONFIRM_COUNT` and flagged in `CONFIRM_DROPPED` (doc/interface.rst,
  Processing a subframe). In release 1.5, a confirmation that the search's
  hold sent after the previous subframe's result, with its primary symbols
  before the store resumed, was demodulated from zeros. Its header then
  carried the lane's own offset and the start c - 147.
- `capture`'s `store_start` is the oldest index that the store holds. Once a
  run has filled all 2,048 words, it moves on by one with each new sample
  (doc/plan.rst, capture). The 24-bit modular comparisons with it then hold
  in a run of any length.
- `ID` reads 0x534C_0305: layer revision 3.

Its tests and flow change with it:

- The bench's `test=store_resume` runs the case of the fault at `BIN_LANES`
  5 (in the sign-off bench) and 13 (`make bench-lanes13`, in `make ci`). On
  the RTL of release 1.5 it fails at both widths with a second result
  (N_ID_SL 250, start 1954, fine offset 0), and on release 1.6 it passes at
  both.
- The unit bench `tb_capture` (`tests/unit/control`, in `make unit`)
  streams 2^23 + 4,096 consecutive samples and requires `store_start` to be
  the oldest held index after each. It fails on the `capture` of commit
  5246a02, which keeps the run's first index, and passes on release 1.6.
- The post-route round routes a changed net over an antenna ratio again in
  its next routing round, where before such a net stopped the round.
- The tree stage gives a far ungated root that `flow/balance_offsets.tcl`
  does not name the far roots' mean offset (-0.128 ns). Release 1.6's
  placement splits the ungated sinks into six far subtrees, where the table
  names five.

**Release 1.5 is commit 8af5cb7, with release 1.4's design and layout.** It
corrects two documents. doc/interface.rst (Acquisition and tracking) and
doc/units/sequencer.rst (Window timer) say that the window timer realigns
with the first raw sample delivered after the store of a confirmed
subframe's last sample, which at the specified rate is raw sample
8 x (c + 1,772) + 9, and that a window whose index is not later than that
sample opens on the sample after it. Between 9620f0f and 8af5cb7 only
documents, run 043's record and two scripts that no make target runs
changed, so run 043's sign-off of 9620f0f stands for release 1.5.

**Release 1.4 is commit 9620f0f, with release 1.3's design and layout.** Run
043 (runs/043-release-1-4.rst) was a clean checkout's uninterrupted `make
signoff` at that commit, beside the locked limits, with no run name and no
`RECORD`. It gave SIGNOFF PASS for `slss`: 30 checks passed, and `frozen`,
`rebuilt`, `levels` and `faults` were not applicable. `record` compared the
run's figures with release 1.3's in `runs/signoff.csv` and found them equal.
Every own check and every hand-off view step passed, the target exited with
0, and its output held no `FAIL` line. `make release` was started on run
043's database. It stopped with the machine's session before its design-rule
check had reported, so it gave no verdict. Each of the 15 checks that had
reported by then had passed. `signoff/pending` is empty.

Against release 1.3, only the make targets and the self-tests' output
changed:

- `make signoff` runs without `RUN`. The hand-off views then name the run by
  the checkout's commit, as `git describe --always --dirty` gives it.
  Outside a git checkout, with no `RUN`, the target stops before it builds
  anything.
- `make clock-wires-cases` and the scan shift's self-test print one line for
  each bad input that fails as it must, with its log's path. They print the
  bad input's own `FAIL` lines only when the self-test fails on it. The
  gate-level workload's self-test (`scripts/gate_workload.sh --self-test`,
  run by hand) does the same.

The RTL, constraints, flow and limits are release 1.3's. Run 043's tree
balance report and clock groups are byte for byte run 042's, its post-route
rounds read the same slack and made the same changes, and its sign-off
figures, own-check figures and view checks equal run 042's.

**Release 1.3 is commit 230d089, a new revision on every layer.** Run 042
(runs/042-release-1-3.rst) was a clean checkout's uninterrupted `make
signoff RUN=042 RECORD=--record` at that commit, beside the locked limits. It gave SIGNOFF PASS for `slss`: 29 checks passed, and
`frozen`, `rebuilt`, `levels`, `faults` and `record` were not applicable.
Every own check and every hand-off view step passed, and so did `make
clock-wires`. `make release` then gave SIGNOFF PASS (30 checks, `record` 21 of 21)
against the run's own figures in `runs/signoff.csv`. `signoff/pending` is empty.

The five release runs before it failed or stopped, and each cause was
mended in the flow before the next run (run records 037 to 041):

- run 037 (ab509b0): setup, and the `clk_scan` port buffer
- run 038 (77f9ec8): the revision's own clock targets
- run 039 (dd6d6e8): slack after the post-route round, and the die-area goal
- run 040 (ed2de4f): the tree stage's zone numbering
- run 041 (1d1830b): the post-route round's routing

Run 041's build went on at a later commit from its routed database, which
does not make a release run. Its second post-route round split a net that
already met timing and failed `slack`. Since commit 230d089, a round whose
input meets every target at its sign-off extraction changes nothing. In run
042 the second round found the first round's database at setup +0.078 ns
and hold +0.028 ns and handed it on.

Release 1.3's sources hold release 1.2's change as ordinary RTL, model,
bench steps and unit tests, so the two flip-flops of the change are scan
flip-flops like any other. `ID` gains a metal revision field from four kept
tie cells and reads 0x534C_0205 (doc/interface.rst).

Against release 1.2, the flow changed in these places:

- The tree stage splits the ungated branch into subtrees by place.
- It splits every clock net over 8 loads by cloning its driver.
- It pads every tree root with global-route parasitics. Each root's estimate
  is corrected by its offset from the sign-off extraction
  (`flow/balance_offsets.tcl`, made by `scripts/balance_offsets.py` from
  runs 037 and 038).
- A planned buffer tree distributes the core reset (doc/flow.rst, Clock
  tree).
- Each post-route round routes only the nets that it changes, with every
  other wire held, and keeps every register at its master.
- The die is fixed at release 1.1's outline of 447 rows.

Release 1.3 also mends five faults of its earlier sources
(doc/design_review.rst, D1 to D5):

- D1: the search holds a confirmed candidate for 256 windows and sends the
  one of largest score. Its lanes from 30 kHz rotate each half segment. An
  alias of the primary symbols under another lane is therefore no longer
  confirmed in place of the true peak (doc/units/search.rst, Confirmation
  hold).
- D2: a receive reset reaches `clk_core` only through the `rx_in_reset`
  synchronizer, which holds the receive FIFO's read side cleared. A sample
  now reaches the core one cycle later than before.
- D3: the arm of the clear commands is one flip-flop.
- D4: no window opens while `ENABLE` is seen at 0, so `CTRL` 0 stops the
  block for every `WINDOW_PERIOD` and `WINDOW_LENGTH`.
- D5: `SEARCH_CYCLES` and `SEARCH_SAMPLES` start with the first sample after
  the flush that follows an opening.

The specification was corrected in twelve places where it was false or left
a reader to guess (commit f5d7b5e). The design did not change there.

**Release 1.2 is commit b8e86b2, a metal-only change to release 1.1.** A
decimated sample that reaches the search while it still evaluates the one
before is a fourth kind of stream break. It sets the new sticky bit
`STATUS[6]` `SEARCH_OVERRUN` (doc/interface.rst, Search overrun).

At that commit, release 1.1's RTL, bench, model, cases and flow stood as
they were. The change was a set of patches in `eco/` to a copy of the
sources, and a scripted stage on release 1.1's sign-off database:

- It connected 13 spare cells of groups 34, 35, 36 and 48.
- It routed only the 37 nets that the change names, with every other wire
  held.
- No cell was added, removed, moved or resized. Two spare flip-flops took
  the register names of the patched netlist.

**Masks changed: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3 and
Via4.** The base layers and the TopMetal1 and TopMetal2 grid are release
1.1's.

That commit's `signoff/slss_eco.toml` signs off the level `slss_eco` with the
same limits and a `[frozen]` table whose start is release 1.1's database.
Since release 1.3 the change is part of the sources, and `slss_eco` is no
longer signed off. `eco/` keeps the patches and the stage as they stood at
commit b8e86b2, where `make signoff` runs them. No target of this tree's
Makefile or CI reads them, and `flow/` holds the later form of their routing
scripts.

Run 031 (runs/031-release-1-2.rst) signed off release 1.2. It was a clean
checkout's `make signoff RUN=031 RECORD=--record`, which rebuilt release 1.1
and the change.

- It gave SIGNOFF PASS for `slss` (29 checks; its databases byte for byte
  run 029's) and for `slss_eco` (30 checks).
- Among the checks of `slss_eco` were `frozen` (10 of 10), the change's goals
  (`cells_moved` and `cells_resized` 0, `cells_added` and `cells_removed` 2,
  the renames, `nets_rerouted` 37), `drc` (3 of 3), `lvs`, `equiv` and
  `gatesim`.
- The run was made at commit a795a67. It stopped after the first timing ECO
  round on a make variable that `eco/eco.mk` had defined twice. Commit
  b8e86b2 renames that variable, and the same build went on from that point
  (`make -o eco`), as the run record says.
- `make release` then gave SIGNOFF PASS for both levels against the run's
  own figures.

**Earlier releases.** Release 1.1 is commit dc02677, signed off by run 029
(runs/029-release-1-1.rst). It brought the spare-cell groups (1,456 spare
cells and 520 ties), 18,865 decap cells placed before detailed routing, an
abstract whose footprint excludes the keep-out, and the ECO's hold round.
Release 1.0 is commit 2e13b3c, signed off by run 026
(runs/026-clean-checkout.rst). Its `--release` run compared its `record`
against run 023's figures, because it ran before run 026 had written its
own. Since release 1.1, `make release` refuses to run until the full run's
figures are in `runs/signoff.csv`.

Each release builds from its own commit:

1. Clone the repository beside the locked limits that `signoff` compares.
2. Check out the commit: 2e13b3c, dc02677, b8e86b2, 230d089, 9620f0f,
   8af5cb7 or c993616.
3. Run `make signoff RUN=NNN` in the clone with an empty `build/`. From
   9620f0f on, `RUN` may be left out, and the views then name the commit.

At b8e86b2 that signs off both `slss` and `slss_eco`.
`signoff/slss_eco.limits.toml` stays in the tree, equal to the locked copy,
because the lock check of `slss` compares every locked file and release
1.2's commit needs it.

## Targets and results

These are release 1.6's figures from run 047 (commit c993616, a clean
checkout's `make signoff RECORD=--record`). The own checks read the sign-off
command's slow-corner SPEF of the sign-off database. Releases 1.3 to 1.5
share run 042's figures (runs/042-release-1-3.rst), release 1.2's are in
runs/031-release-1-2.rst, release 1.1's in runs/029-release-1-1.rst and
release 1.0's in runs/026-clean-checkout.rst. The clock report
(`scripts/clock_report.tcl`) holds the tree to targets tighter than the
limits: 2.45 ns of insertion delay and 0.45 ns of skew (design review M4).

| target | limit | measured | run |
|---|---|---|---|
| search throughput | at most 60 cycles a sample | 59.984 | bench `test=workload`, run 047 |
| result latency | at most 11,520 cycles | 6,273 | bench `test=workload`, run 047 |
| bench runs | all pass | 18 of 18 bench items, 24 of 24 gate-level items, five directed runs on the final netlist | run 047 |
| coverage, lines / branches | at least 90% / 90% | 99.16% / 98.12% | run 047 |
| mutants caught | 85% of 30, 70% of 20 | 96.7% and 85% (29 of 30 and 17 of 20; four survivors, doc/verification.rst) | run 047 |
| synthesized logic cells (size check) | at most 96,000 | 87,899 | run 047 |
| cells as placed | the specification's sizing (doc/plan.rst, Sizing): 68,544 synthesized cells at `BIN_LANES` 5, the lowest accepted value, about 2.2 times the 32,000 estimate at every value | 114,628 placed cells as the sign-off command counts them: macros, ties and antenna diodes in, the 19,019 decap cells and the fill left out. 1,456 of them are spare cells, with 520 spare ties | run 047 |
| spare cells | about 1% of the placed cells, every row point within about 150 um of a group | 104 groups, 1.27% of 114,628, farthest row point 144.0 um, none used | run 047 |
| starting utilization | 52% | 52.41% (66.27% as placed) | run 047 |
| global route overflow | none | 0 | run 047 |
| detailed route violations | none | 0 after the flow's route, and 0 in the check of the post-route round's last routing round | run 047 |
| insertion delay, `clk_core` | at most 2.7 ns | 2.363 ns | run 047 |
| skew, `clk_core` | at most 0.6 ns | 0.348 ns (release 1.2: 0.553 ns) | run 047 |
| skew, `clk_rx` | at most 0.5 ns | 0.014 ns | run 047 |
| regional gate arrival window | at most 150 ps | 41 ps | run 047 |
| gate enables checked | 4 in `func`, 4 in `shift` | 4 and 4, `GATE` setup slack 5.554 to 6.087 ns, `SCE` 18.999 to 19.586 ns | run 047 |
| idle power ratio | at most 15% of full load | 9.78%: standard cells 10.094 mW idle (1,455,936 to 1,560,096 ns of the workload) against 103.213 mW at full load (1,350,318 to 1,401,208 ns) | run 047 |
| static IR drop | at most 3% per rail | VDD 0.16%, VSS 0.12%, with ideal supplies at the TopMetal2 pins (the top's drop adds to it) | run 047 |
| setup, `func`, slow corner | no negative slack | +0.054 ns | run 047 |
| hold, both modes, every corner | no negative slack | met, worst +0.033 ns (fast corner) | run 047 |
| slew, capacitance, fanout | within the library's and the SDC's limits | none over (19 of 19 items) | run 047 |
| LVS | clean | clean, 13 of 13 items | run 047 |
| DRC | clean | clean, 3 of 3 items, the kit's KLayout deck (density not checked by the command; SRAMs as black boxes) | run 047 |
| die area (goal) | at most 3,850,000 um2 | 3,846,247 um2 | run 047 |

## Closed and open

Closed by release 1.6 (run 047):

- A confirmation whose primary windows the store does not hold is dropped,
  counted and flagged, with `test=store_resume` at both widths.
- `store_start` stays the oldest index that the store holds however long a
  run lasts, with the unit bench `tb_capture`.
- The trunk, skew and idle targets are met on run 047's database:
  `clk_core` insertion 2.363 ns, skew 0.348 ns and idle ratio 9.78%.
- `make release` gives SIGNOFF PASS on run 047's database.

Closed by release 1.5 (commit 8af5cb7): the documents give the raw sample
on which the window timer realigns after a store, and the sample on which a
window opens when its index is not later than that one.

Closed by release 1.4 (run 043):

- `make signoff` with no `RUN` runs to its end and exits with 0 when every
  check passes. Its views name the run by the checkout's commit.
- A passing `make signoff` prints no `FAIL` line: the self-tests in it print
  a bad input's own `FAIL` lines only when the self-test fails on it.

Closed on run 047's database (release 1.6), as on run 042's (release 1.3)
and run 043's:

- The floorplan keeps every store off the paths between a unit and its pins
  (doc/flow.rst, SRAMs), with `result_out` at the east pins, and no row
  crosses an SRAM. Floorplans and trees are judged at global route (`make
  probe`).
- Every clock figure, the `shift` port skew, setup and hold at every corner,
  and every slew, capacitance and fanout limit are met after the post-route
  rounds of `make signoff`.
- Chain 7 ends in its own domain, so `crossings` passes. Every cell is
  powered (`grid`, `ir`). Routing, LVS and DRC are clean, M1.b with the
  decap in the rows. The goals are met.
- Every own check passes, among them the floorplan check's spare-cell item,
  the abstract's LEF check and the SDC checks of the views.
- The review's items for this release (doc/design_review.rst):
  - K1: `clk_core` skew is 0.348 ns, against release 1.2's 0.553 ns. The
    ungated branch is split by place and every root is padded (M1, M4).
  - K2 and M2: no post-route round splits or routes a clock net, `make
    clock-wires` passes on 2,460 clock nets, and the hold round is gone.
  - K4: `busy` and `SEARCH_OVERRUN` are ordinary scan flip-flops. The scan
    shift passes through 8 chains of 11,540 flip-flops.
  - L1: the release run.
  - L2: the metal revision field of `ID`.
  - L3: the core reset tree, 0.150 to 0.163 ns.
  - M3: no clock net is over 8 loads.
  - D1 to D5: each with a test that fails without its mend.
- `signoff/pending` is empty.

Release 1.2 closed K3 in metal alone, on 13 spare cells: a search overrun is
a stream break with its own status bit. Release 1.3 holds that change as RTL.

Open, and not judged by the sign-off run:

- metal density (the command does not check it)
- the SRAMs' insides (black boxes in DRC and LVS)
- glitch power (the power figure comes from a run without cell delays)
- dynamic IR drop (not analysed)
- capture patterns for scan (none are provided)
- the four surviving mutants listed in doc/verification.rst

Other weaknesses that stay:

- `make ci` prints the bad inputs' own `FAIL` lines in its case targets
  (`lef-check-cases`, `reset-report-cases`, `revision-view-cases`), under
  the case's file name, and no line that says the case failed as it must.
  A case that does not fail stops `make ci`. `make signoff` no longer prints
  such lines. The CI targets were left as they are in release 1.4.

- The `CLEAR_STATUS` sweep across an overrun cannot tell, at the ports, a
  bit set in the same cycle as the clear from one set a cycle later.
- The search's real limit is a spacing of 39 cycles, about 1.54 times the
  specified rate. The overrun steps therefore run at 1.75 times, and a
  1.5-times step checks that nothing overruns (doc/interface.rst, Search
  overrun).
- Hold slack is +0.033 ns at the fast corner in run 047. The post-route
  round repairs hold with a 0.05 ns margin against its estimate.
- The post-route round's second round repairs only when its input misses a
  target. In runs 042, 043 and 047 it found every target met and changed
  nothing. Two faults of its repair stay open:
  - Its repair counts an antenna diode as a load against the fanout limit
    of 8, where the sign-off command counts a diode as capacitance only. In
    run 041 this split a net of 8 loads and a diode, and setup fell to
    -0.139 ns.
  - OpenROAD's setup repair stopped with signal 11 on its first move on a
    net that the first round had made, in the global router's calls
    (`getPinGridPositions`, `addDirtyNet`). Four scratch rounds on run 041's
    build stopped like this. Two more on the same build stopped the same
    way: one with every net's global route removed, and one with the
    routing session's global routes spliced onto the first round's nets.
    The cause is not traced.
- The balance's offsets come from runs 037 and 038, on the taller die. In
  runs 041 and 042, which share one placement and tree, the roots' own
  offsets lie within 0.064 ns of the table. The one exception is
  `clock_ungated_far_3`, which held 1 sink against 10 before (0.104 ns).
  Release 1.6's placement splits the ungated sinks into six far subtrees.
  The sixth, `clock_ungated_far_5` (51 sinks in run 047), is not in the
  table and takes the far roots' mean offset. A later change to the trees
  would need the offsets measured again.
- The metal revision ties are placed after global placement, not by the
  floorplan script, because before placement neither the AXI pins nor the
  read logic have a place.
- The resets other than the core reset are reported, not planned (run 035:
  `u_reset_axi` 0.768 ns, and 0.747 ns for the raw `rst_core_n` into its
  input synchroniser).
- D3's arm keeps its rule only while `axi_ready` falls no later than the
  toggles clear. The rule is that the clearing of a toggle by `rst_axi_n`
  is never taken as a command. The circuit orders the two (the toggles
  clear through `u_reset_axi` and its reset tree), but no timing check
  bounds it.
- D2's ordering likewise needs the receive indication to change no later
  than one `clk_core` period after the write pointer.
- RTL simulation cannot show either ordering, so the unit tests check only
  the structure (the edges on which the outputs and the arm change).
- The search's confirmation now comes up to 256 windows later than before.
  A stream break or a window close inside the hold drops the held
  candidate, as a flush drops any candidate. The hold span of 256 rests on
  the largest alias distance seen (192 windows) and a reasoned bound of
  about 230.
- Search statistics over the offset range come from the model alone, in a
  scratch sweep that is not a test of the tree. At 300 LSB against 10 LSB of
  noise it lost 0 subframes at 5, 7, 9, 11 and 13 lanes. Before the mend it
  lost 3 of 1,220, 1 of 2,420, 3 of 1,520 and 49 of 3,620.
- Mutants (L4): the case `hold_pair`, two subframes whose confirmations meet
  in one hold, catches bit 11 of the search's repeat power. Its margin is
  narrow (scores 703 apart), and the generator stops with an error when a
  change of the search loses it.
- The bench's runs took `rtl_simulation_s` 42.1 s in run 047, beside the
  run's other jobs. They have not been timed on an idle machine. Its four
  new steps ride in existing entries, because the sign-off command allows
  twelve runs.
- `rtl/search_lane_pair_split.sv` repeats 26 lines of
  `rtl/search_lane_pair.sv` (the `duplicates` listing). One parameterized
  unit could serve both. The RTL was left as it is, because the release
  runs had already been made on it.

## Using the repository

Tools the project needs: the installed `signoff` command (version 1.6d, the
project's sign-off; nothing in the repository wraps or replaces its checks),
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`),
Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the IHP SG13G2
PDK (`PDK_ROOT`). `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, unit tests, reset check, bench and coverage (4 jobs), the mutants (5 jobs) and the flow through placement in `build/ci` (6 threads) side by side, then the flow and floorplan checks and the early sign-off on that placement |
| `make bench` | `signoff run signoff/slss.toml --only lock,design,bench` |
| `make bench-lanes13` | the bench built at `BIN_LANES` 13 with Verilator in `build/bench_lanes13`, running `test=store_resume` |
| `make coverage` | `signoff run signoff/slss.toml --only lock,coverage` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place`, `make cts`, `make route` | the flow into `build/slss`, to the stage named |
| `make probe` | global route of the tree database with setup in both modes and the clock report at that stage (`build/slss/probe`); fails on overflow and on a clock net over 8 loads |
| `make layout` | the flow to the routed database and the GDS in `build/slss` |
| `make layout-parasitics` | the sign-off command's extraction of the routed database (`-D final=build/slss --only parasitics`), which the post-route round repairs against |
| `make eco` | the two post-route rounds: the first on the routed database into `build/slss_eco1`, repairing against that extraction with every clock net and clock cell held, the changed nets routed with every other wire held and spliced back, fill and the GDS; the sign-off command's extraction of that result (`build/signoff/eco1`); the second round, the same on it, into `build/slss_eco`, whose `6_final.odb` and `6_final.gds` sign-off reads. A round whose input meets every target at its extraction (setup and hold, slew, capacitance, fanout with antenna diodes left out of the count, routing) changes nothing and hands its input on |
| `make final-parasitics` | the sign-off command's extraction of the round's database into `build/signoff/final`, which the own checks and the views read |
| `make clock-wires`, `make clock-wires-cases` | every clock net's connections and wires in the routed database against the sign-off database, which must be the same, and the same comparison on a database with the trunk spine's wiring removed, which must fail |
| `make signoff` | `make final-parasitics`, then the full sign-off run of `slss` (log in `build/signoff/slss.log`) with the clock-wire comparison, the own checks and the hand-off views beside it; `RUN=NNN` names the run in the views (by default the checkout's commit, `git describe --always --dirty`); `RECORD=--record` renews `runs/signoff.csv` |
| `make release` | the `--release` run on the database of the last `make signoff`, into `build/signoff/release`, once that run has passed and written its figures to `runs/signoff.csv` |
| `make own-checks` | floorplan, clock figures, core reset tree, gate enables, idle ratio (with the gate-level workload run), reset state, scan shift and the directed bench runs on the final netlist |
| `make reset-report`, `make reset-report-cases`, `make revision-view-cases` | the core reset tree's check on a database (the placed one by default), and the bad inputs that it and the revision view must fail on |
| `make views` | the hand-off views of the sign-off database (below); `VIEWS_RUN=NNN` names the run, by default as `make signoff` does |

`FLOW_CORES` (default 8) sets the flow's threads and `CORES` (default 8) the
sign-off command's jobs, so that runs repeat with the same counts.

CI (`.ci/run`) installs what it uses and runs `make ci`. CI places without
the timing- and routability-driven passes of global placement, which take 10
of the flow's 12 placement minutes; the checks that it runs on the placed
database read constraints, taps, macros, pins and chains, which those passes
do not change. `make ci` in a clean clone of commit d2a11b5 passed in 822 s
(13 min 42 s) with no other run on the machine, within CI's 20-minute aim
(`.ci/run` itself was not run there). In a clean clone of commit 9620f0f it
passed in 1,172 s beside run 043's design-rule check, so that time is not an
idle machine's. In a clean clone of commit 5b927df, which adds `make
bench-lanes13`, `.ci/run` with an empty `HOME` passed in 864 s beside run
044's detailed routing. The CI service passed commit 77f9ec8 in 648 s, commit
95ba239 in 801 s, commit ddcdfcb in 557 s and commit c993616 (release 1.6)
in 935 s.

## Hand-off views

`make views` (part of `make signoff`) writes into `build/slss/views`, from
the database that sign-off reads and the sign-off command's extraction of it.
Release 1.2's commit also wrote its change view `slss_eco_change.rst` (each
spare cell used with its group and site, every net connected, disconnected or
routed again, and the layers whose masks changed). The tables in
`doc/integration.rst` were written from run 047's views of release 1.6
(`scripts/handoff_doc.py`):

| file | view |
|---|---|
| `slss.gds` | layout |
| `slss.lef` | abstract, with each signal pin's antenna gate and diffusion areas |
| `slss_slow.lib`, `slss_fast.lib` | timing models at 1.08 V, 125 C and 1.32 V, -40 C, one corner a session, with no driving cell on any port |
| `slss.v`, `slss.pg.v` | final netlist, without and with supply pins |
| `slss_slow.spef`, `slss_fast.spef` | parasitics at the sign-off corners |
| `slss_func_slow.sdc`, `slss_func_fast.sdc`, `slss_shift_slow.sdc`, `slss_shift_fast.sdc` | the constraints of each mode, self-contained, with the outside latencies written as numbers from the run |
| `slss_trunk_plan.rst`, `slss_pins.rst`, `slss_axi_offset.rst` | trunk plan, gate sites and latencies; pin map, supply pins and keep-out; the offset that the top may leave between the `clk_core` and `clk_axi` pins |
| `slss_spares.rst` | spare-cell groups with their clock trees, boxes and cells, and the counts by kind and tree |
| `slss_revision.rst` | each metal revision bit's tie cell, site, net and load, and the nearest tie of the other level with its distance, for a later metal-only change |

`doc/integration.rst` is what an integrator reads: clocks and the latencies
that the top balances to, resets, port budgets, the pin map, supplies and the
IR-drop share, the keep-out, scan and the programming sequence, and the known
limitations.

## RTL freeze

The RTL (`rtl/`, `design.json`) is frozen at commit 68f5c7b. A later change to
it needs a reason from a timing or sign-off report, a review finding or a
failing test, stated in its commit message. Release 1.3 changes it for two
review findings: release 1.2's overrun break (K3) and the revision field of
`ID` (L2), adds two assertions for surviving mutants (L4), and mends the
five faults D1 to D5, each with a test that fails without the mend. Release
1.6 changes the sequencer and `capture` to mend a fault that
`test=store_resume` and the unit bench `tb_capture` show, each failing
without the mend.

## Documents

The specification is `doc/plan.rst` (units, budgets, memories, clocking,
resets, scan, sizing) with `doc/interface.rst` (ports, registers, result
beats, resets, concurrent requests) and the unit documents in `doc/units/`.
`doc/flow.rst` derives the floorplan and lists the constraints,
`doc/design_review.rst` keeps the plan's review, `doc/verification.rst` the
test plan, `doc/model.rst` the reference model, `doc/checks.rst` the
project's own checks and `doc/integration.rst` the integration notes.
`runs/` records each run that decided something.

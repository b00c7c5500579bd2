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

![routed slss_eco, run 031](runs/031-routed-small.png)

**Release 1.3 is not signed off.** None of its five release runs passed.
Each was a clean checkout's `make signoff RUN=NNN RECORD=--record`, and each
failure was mended in the flow before the next run:

- Run 037, commit ab509b0 (runs/037-release-1-3-first.rst), failed on setup
  and on the `clk_scan` port buffer.
- Run 038, commit 77f9ec8 (runs/038-release-1-3-second.rst), passed both. It
  missed the revision's own clock targets: skew 0.523 ns and insertion
  delay 2.452 ns, against 0.45 and 2.45 ns.
- Run 039, commit dd6d6e8 (runs/039-release-1-3-third.rst), met the clock
  targets but missed slack at three endpoints after the post-route round
  and the die-area goal (3,879,737 um2 against 3,850,000 um2). Mends: a
  second post-route round (commit 48b07e3) and a die fixed at release 1.1's
  447 rows, 2,236.32 x 1,719.90 um (commit 7a1f896).
- Run 040, commit ed2de4f (runs/040-release-1-3-fourth.rst), the first on
  the fixed die, stopped in the tree stage. Search registers in a western
  pocket made a new clock zone, the zones' numbers shifted, and the balance
  found no offset for a root. Zones are now numbered by place (commit
  1d1830b).
- Run 041, commit 1d1830b (runs/041-release-1-3-fifth.rst), stopped in the
  first post-route round. Each of its routing rounds routed all of the
  round's nets again and left faults at new places. From the second routing
  round on, a round now routes again only the nets at the faults of the
  round before (commit bd3f307).

Run 041's build then went on at commit bd3f307 from its routed database.
A resumed build is not a release run. Both post-route rounds routed clean,
and the sign-off command failed only on `slack`: setup -0.139 ns at four
decoder endpoints after the second round, where the first round's database
had passed (below). `drc` (3 of 3) and `goals` (3 of 3, the die at
3,846,247 um2) passed.

The release run of the mended flow has not been made, and release 1.3 waits
for it: a clean checkout's uninterrupted `make signoff RUN=NNN
RECORD=--record`, then `make release`. The clone must stand beside the
locked limits, since run 041's clone did not and its `lock` check was not
applicable.

Release 1.3 is a new revision on every layer. Its sources hold release
1.2's change as ordinary RTL, model, bench steps and unit tests, so the two
flip-flops of the change are scan flip-flops like any other. `ID` gains a
metal revision field from four kept tie cells and reads 0x534C_0205
(doc/interface.rst). The tree stage splits the ungated branch into subtrees
by place, splits every clock net over 8 loads by cloning its driver, and pads
every tree root with global-route parasitics, each root's estimate corrected
by its offset from the sign-off extraction (`flow/balance_offsets.tcl`, made
by `scripts/balance_offsets.py` from runs 037 and 038), and a planned buffer
tree distributes the core reset (doc/flow.rst, Clock tree). Each of the two
post-route rounds routes only the nets that it changes with every other wire
held, and keeps every register at its master (runs 036 and 039).

Release 1.3 also mends five faults of its earlier sources (doc/design_review.rst,
D1 to D5). The search holds a confirmed candidate for 256 windows and sends
the one of largest score, and its lanes from 30 kHz rotate each half segment,
so an alias of the primary symbols under another lane is no longer confirmed
in place of the true peak (doc/units/search.rst, Confirmation hold). A
receive reset reaches `clk_core` only through the `rx_in_reset` synchronizer,
which holds the receive FIFO's read side cleared, so a sample now reaches the
core one cycle later than before. The arm of the clear commands is one
flip-flop. No window opens while `ENABLE` is seen at 0, so `CTRL` 0 stops
the block for every `WINDOW_PERIOD` and `WINDOW_LENGTH`. `SEARCH_CYCLES` and
`SEARCH_SAMPLES` start with the first sample after the flush that follows an
opening. The specification was corrected in twelve places where it was false
or left a reader to guess (commit f5d7b5e), with no change to the design.

**Signed off: release 1.2 is commit b8e86b2, a metal-only change to release
1.1.** A decimated sample that reaches the search while it still evaluates
the one before is a fourth kind of stream break and sets the new sticky bit
`STATUS[6]` `SEARCH_OVERRUN` (doc/interface.rst, Search overrun). At that
commit release 1.1's RTL, bench, model, cases and flow stood as they were,
and the change was a set of patches in `eco/` to a copy of the sources and a
scripted stage on release 1.1's sign-off database that connected 13 spare
cells of groups 34, 35, 36 and 48 and routed only the 37 nets that the change
names, every other wire held. No cell was added, removed, moved or resized;
two spare flip-flops took the register names of the patched netlist.
**Masks changed: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3 and
Via4.** The base layers and the TopMetal1 and TopMetal2 grid are release
1.1's. That commit's `signoff/slss_eco.toml` signs off the level `slss_eco`
with the same limits and a `[frozen]` table whose start is release 1.1's
database. Since release 1.3 the change is part of the sources and
`slss_eco` is no longer signed off. `eco/` keeps the patches and the stage as
they stood at commit b8e86b2, where `make signoff` runs them; no target of
this tree's Makefile or CI reads them, and `flow/` holds the later form of
their routing scripts.

Run 031, a clean checkout's `make signoff RUN=031 RECORD=--record`
(runs/031-release-1-2.rst), rebuilt release 1.1 and the change, and gave
SIGNOFF PASS for both levels: `slss` 29 checks (its databases byte for byte
run 029's) and `slss_eco` 30 checks, `frozen` 10 of 10, the change's goals
(`cells_moved` and `cells_resized` 0, `cells_added` and `cells_removed` 2,
the renames, `nets_rerouted` 37), `drc` 3 of 3, `lvs`, `equiv` and
`gatesim` among them. Every own check and hand-off view step passed on both
databases, the change view among them. The run was made at commit a795a67
and stopped after the first timing ECO round on a make variable that
`eco/eco.mk` had defined twice; commit b8e86b2 renames it, and the same
build went on from that point (`make -o eco`), as the run record says.
`make release` then gave SIGNOFF PASS for both levels against the run's
own figures in `runs/signoff.csv`. `signoff/pending` is empty.

**Previous releases.** Release 1.1 is commit dc02677, signed off by run 029
(runs/029-release-1-1.rst): the spare-cell groups (1,456 spare cells and 520
ties), 18,865 decap cells placed before detailed routing, the abstract
whose footprint excludes the keep-out, and the ECO's hold round. Release
1.0 is commit 2e13b3c, signed off by run 026 (runs/026-clean-checkout.rst);
its `--release` run compared its `record` against run 023's figures, because
it ran before run 026 had written its own, and since release 1.1 `make
release` refuses to run until the full run's figures are in
`runs/signoff.csv`. Each release builds from its own commit: clone the
repository, check out the commit (2e13b3c, dc02677 or b8e86b2), and run
`make signoff RUN=NNN` in the clone with an empty `build/`, beside the
locked limits that `signoff` compares. At b8e86b2 that signs off both
`slss` and `slss_eco`. `signoff/slss_eco.limits.toml` stays in the tree,
equal to the locked copy, because the lock check of `slss` compares every
locked file and release 1.2's commit needs it.

## Targets and results

Figures of release 1.2 (`slss_eco`) from run 031 (commit b8e86b2, a clean
checkout's `make signoff`); the own checks read the sign-off command's
slow-corner SPEF of the ECO's database. Release 1.1's figures are in
runs/029-release-1-1.rst, and run 031 gave the same for `slss` rebuilt;
release 1.0's are in runs/026-clean-checkout.rst.

| target | limit | measured | run |
|---|---|---|---|
| search throughput | at most 60 cycles a sample | 59.984 | bench `test=workload`, run 031 |
| result latency | at most 11,520 cycles | 6,272 | bench `test=workload`, run 031 |
| bench runs | all pass | 18 of 18 bench items (the overrun steps in `test=stream_break`), 24 of 24 gate-level items, five directed runs on the ECO's netlist | run 031 |
| coverage, lines / branches | at least 90% / 90% | 98.75% / 97.94% | run 031 |
| mutants caught | 85% of 30, 70% of 20 | 93.3% and 85% (28 of 30 and 17 of 20; five survivors, doc/verification.rst) | run 031 |
| synthesized logic cells (size check) | at most 96,000 | 85,811 (the patched copy's synthesis; release 1.1: 86,417) | run 031 |
| cells as placed | the specification's sizing (doc/plan.rst, Sizing): 68,544 synthesized cells at `BIN_LANES` 5, the lowest accepted value, about 2.2 times the 32,000 estimate at every value | release 1.1's cells, none added, removed, moved or resized: 110,370 logic cells, with 1,456 spare cells, 520 spare ties and 18,865 decap cells counted apart (112,346 placed before decap and fill) | runs 029 and 031 |
| spare cells | about 1% of the placed cells, every row point within about 150 um of a group | 104 groups, 1.30% of 112,346, farthest row point 144.0 um; 13 used by release 1.2 in groups 34, 35, 36 and 48, 1,443 left | run 031 |
| metal-only change | no cell added, removed, moved or resized; only the change's nets routed again; TopMetal1 and TopMetal2 unchanged | `frozen` 10 of 10; 2 renamed flip-flops, 0 moved, 0 resized, 37 nets routed again, masks Metal1 to Metal5 and Via1 to Via4 | run 031 |
| starting utilization | 52% | 51.88% (65.19% as placed) | run 029 |
| global route overflow | none | 0 | run 029 |
| detailed route violations | none | 0 after the flow's route and after each ECO round; 0 around the change's 37 nets | runs 029 and 031 |
| insertion delay, `clk_core` | at most 2.7 ns | 2.473 ns | run 031 |
| skew, `clk_core` | at most 0.6 ns | 0.553 ns (release 1.1: 0.554 ns, release 1.0: 0.411 ns; see Closed and open) | run 031 |
| skew, `clk_rx` | at most 0.5 ns | 0.164 ns | run 031 |
| regional gate arrival window | at most 150 ps | 28 ps | run 031 |
| gate enables checked | 4 in `func`, 4 in `shift` | 4 and 4, `GATE` setup slack 5.559 to 6.032 ns, `SCE` 18.115 to 18.756 ns (runs/031-enable-report.txt) | run 031 |
| idle power ratio | at most 15% of full load | 9.72%: standard cells 9.577 mW idle (1,455,728 to 1,559,888 ns of the workload) against 98.560 mW at full load (1,350,318 to 1,401,208 ns) | run 031 |
| static IR drop | at most 3% per rail | VDD 0.13%, VSS 0.13%, with ideal supplies at the TopMetal2 pins (the top's drop adds to it) | run 031 |
| setup, `func`, slow corner | no negative slack | +0.058 ns | run 031 |
| hold, both modes, every corner | no negative slack | met, worst +0.052 ns (fast corner) | run 031 |
| slew, capacitance, fanout | within the library's and the SDC's limits | none over (19 of 19 items) | run 031 |
| LVS | clean | clean, 13 of 13 items | run 031 |
| DRC | clean | clean, 3 of 3 items, 862 KLayout rules (the kit's deck; density not checked by the command; SRAMs as black boxes) | run 031 |
| die area (goal) | at most 3,850,000 um2 | 3,846,247 um2 | run 031 |

## Closed and open

Closed on run 029's database: the floorplan keeps every store off the paths
between a unit and its pins (doc/flow.rst, SRAMs), with `result_out` at the
east pins, and no row crosses an SRAM; floorplans and trees are judged at
global route (`make probe`); every clock figure, the `shift` port skew, setup
and hold at every corner and every slew, capacitance and fanout limit are met
after the ECO's two rounds in `make signoff`; chain 7 ends in its own domain,
so `crossings` passes; every cell is powered (`grid`, `ir`); routing, LVS and
DRC are clean, M1.b with the decap in the rows; the goals are met; every own
check passes, the floorplan check's spare-cell item and the abstract's LEF
check among them. `signoff/pending` is empty.

Closed on run 031's databases (release 1.2): a search overrun is a stream
break with its own status bit (doc/design_review.rst, K3), in metal alone on
13 spare cells; `frozen` holds every cell, pin, the clock tree, the base
layers and the TopMetal1 and TopMetal2 grid; the new bench steps fail on
release 1.1's RTL and final netlist (run 030) and pass on the patched RTL
and on the ECO's netlist in gate-level simulation and the netlist bench
(run 031); the review's Q1 to Q5 are answered in doc/design_review.rst.

Open, and not judged by the sign-off run: metal density (the command does
not check it), the SRAMs' insides (black boxes in DRC and LVS), glitch power
(the power figure comes from a run without cell delays), dynamic IR drop
(not analysed), capture patterns for scan (none are provided), and the five
surviving mutants listed in doc/verification.rst. Release 1.2's own
weaknesses: the unit test of the search (`tests/unit/search`) is not built
against the patched copy, whose search has a new output; the `CLEAR_STATUS`
sweep across an overrun cannot tell, at the ports, a bit set in the same
cycle as the clear from one set a cycle later; the patched bench reads the
cases of the repository's `tests/cases/` (the patch changes none); the
identification register still reads release 1.1's revision; the search's
real limit is a spacing of 39 cycles (about 1.54 times the specified rate),
so the overrun steps run at 1.75 times and a 1.5-times step checks that
nothing overruns (doc/interface.rst, Search overrun).

The `clk_core` skew rose from 0.411 ns (release 1.0) to 0.554 ns (0.553 ns
in release 1.2) against the 0.6 ns limit, and insertion delay from 2.341 to 2.473 ns. Run record 029
traces both ends to the spare cells. Two spare groups at the die's west and
east ends are clocked from the ungated branch, so that branch's tree spans
about 1.95 mm and reaches the sequencer's registers (2.473 ns) through a
detour. Eleven search registers now sit in the pocket between the western
SRAMs, whose own small zone tree (1.919 ns) arrives 0.357 ns before the
search tree's mean, and the balancing stage pads a region only at its root.
Releases 1.1 and 1.2 leave the flow and the tree as they are, so both remain.

Open for a later release that rebuilds the layout, since a metal-only change
cannot move the clock tree (doc/design_review.rst): K1, the `clk_core` skew
of 0.554 ns from the far spare groups on the ungated branch and the unpadded
search zone tree, and K2, the post-route ECO splitting clock nets and routing
the trunk again, which needs the hold round. K4: the two spare flip-flops that
release 1.2 uses (`busy` and `SEARCH_OVERRUN`) have no scan input and are in
no chain.

Open for release 1.3 (doc/design_review.rst, L1 to L4, M1 to M5 and D1 to
D5):

- The release run (L1). A clean checkout's uninterrupted `make signoff
  RECORD=--record` of the mended flow beside the locked limits, then `make
  release`.
  - Runs 037 to 041 failed or stopped, as listed above.
  - Run 041's resumed build failed `slack` only: setup -0.139 ns at four
    decoder add-compare-select endpoints after the second round. Its repair
    split a net of 8 loads and an antenna diode, which it counted as 9
    against the library's fanout limit of 8; the sign-off command counts a
    diode as capacitance only. The first round's database had passed
    `slack` 42 of 42 and `electrical` 19 of 19 (a scratch check of the
    command). In four scratch rounds that kept the repair off such a net
    (diodes disconnected, or the net held), OpenROAD's setup repair stopped
    with signal 11 in its first move on that net, which the first round had
    made (in the global router's calls, with pin swaps and with rebuffering
    alike). Both the fanout count and that stop are open.
  - Every other check of run 041's resumed build that ended passed:
    `equiv`, `crossings`, `electrical`, `clocks`, `lvs`, `gatesim`,
    `mutants`, `rtl`, `drc` (3 of 3) and `goals` (3 of 3) among them.
    `record` failed against release 1.2's figures in `runs/signoff.csv`
    (power 75.811 mW against 73.566 mW), since the resumed build ran
    without `--record`.
  - Every own check of run 041's resumed build passed: insertion delay
    2.394 ns and skew 0.342 ns, gate window 58 ps, `clk_rx` skew 0.219 ns,
    `clk_axi` mean offset 0.217 ns, core reset transitions 0.138 to
    0.153 ns, idle ratio 9.68%. The floorplan check (8 of 8), the netlist
    bench, the scan shift, `make clock-wires` and the views' LEF and SDC
    checks passed too.
  - The balance's offsets come from runs 037 and 038, on the taller die. In
    run 041 the roots' own offsets lie within 0.064 ns of the table, except
    `clock_ungated_far_3`, which held 1 sink against 10 before (0.104 ns).
    The search zone, new in this placement, took its place's offset and
    lay 0.064 ns from it. A later change to the trees would need the
    offsets measured again.
- Run 036 rebuilt release 1.3's layout from commit 47a6697, before the D1 to
  D5 mends, and tested the post-route round that keeps every register at its
  master. The round was clean in its second routing round, `make
  clock-wires` passed on 2,285 clock nets, and the sign-off command's
  `electrical`, `slack` and `clocks` passed on the round's database (setup
  +0.027 ns, hold +0.054 ns, insertion 2.399 ns, skew 0.386 ns, gate window
  62 ps, core reset 0.136 to 0.233 ns). The round's repair estimated +0.16 ns,
  so its 0.15 ns margin is nearly used up. Its rule that buffers a net over a
  capacitance limit ran first in run 037.
- The metal revision ties are placed after global placement, not by the
  floorplan script, because before placement neither the AXI pins nor the
  read logic have a place.
- The resets other than the core reset are reported, not planned (run 035:
  `u_reset_axi` 0.768 ns, the raw `rst_core_n` into its input synchroniser
  0.747 ns).
- D3's arm holds the rule that the clearing of a toggle by `rst_axi_n` is
  never taken as a command only while `axi_ready` falls no later than the
  toggles clear. The circuit orders the two (the toggles clear through
  `u_reset_axi` and its reset tree), but no timing check bounds it. D2's
  ordering likewise needs the receive indication to change no later than one
  `clk_core` period after the write pointer. RTL simulation cannot show
  either, so the unit tests check only the structure (edges on which the
  outputs and the arm change).
- The search's confirmation now comes up to 256 windows later than before, and
  a stream break or a window close inside the hold drops the held candidate,
  as a flush drops any candidate. The hold span of 256 rests on the largest
  alias distance seen (192 windows) and a reasoned bound of about 230.
  Search statistics over the offset range come from the model alone (a
  scratch sweep, not a test of the tree): 0 subframes lost at 5, 7, 9, 11
  and 13 lanes at 300 LSB against 10 LSB of noise, against 3 of 1,220, 1 of
  2,420, 3 of 1,520 and 49 of 3,620 before.
- Mutants (L4): `make mutants` on commit e45c0f7 caught 28 of 30 and 17 of
  20, with bit 11 of the search's repeat power surviving beside the four of
  release 1.2. The case `hold_pair` (commit 292fef2), two subframes whose
  confirmations meet in one hold, catches it, and the mutation run on a
  worktree with that case caught 29 of 30 and 17 of 20. Its margin is
  narrow (scores 703 apart), and the generator stops with an error when a
  change of the search loses it.
- The bench's runs took `rtl_simulation_s` 31.9 s on commit e45c0f7 beside
  other jobs and have not been timed on an idle machine. Its four new steps
  ride in existing entries, because the sign-off command allows twelve runs.
- `make ci` has not been timed on this machine since these changes (26 min
  45 s at commit e54e126, over CI's 20-minute aim). The CI service passed
  commit 77f9ec8 in 648 s and commit 95ba239 in 801 s.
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
| `make coverage` | `signoff run signoff/slss.toml --only lock,coverage` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place`, `make cts`, `make route` | the flow into `build/slss`, to the stage named |
| `make probe` | global route of the tree database with setup in both modes and the clock report at that stage (`build/slss/probe`); fails on overflow and on a clock net over 8 loads |
| `make layout` | the flow to the routed database and the GDS in `build/slss` |
| `make layout-parasitics` | the sign-off command's extraction of the routed database (`-D final=build/slss --only parasitics`), which the post-route round repairs against |
| `make eco` | the two post-route rounds: the first on the routed database into `build/slss_eco1`, repairing against that extraction with every clock net and clock cell held, the changed nets routed with every other wire held and spliced back, fill and the GDS; the sign-off command's extraction of that result (`build/signoff/eco1`); the second round, the same on it, into `build/slss_eco`, whose `6_final.odb` and `6_final.gds` sign-off reads |
| `make final-parasitics` | the sign-off command's extraction of the round's database into `build/signoff/final`, which the own checks and the views read |
| `make clock-wires`, `make clock-wires-cases` | every clock net's connections and wires in the routed database against the sign-off database, which must be the same, and the same comparison on a database with the trunk spine's wiring removed, which must fail |
| `make signoff RUN=NNN` | `make final-parasitics`, then the full sign-off run of `slss` (log in `build/signoff/slss.log`) with the clock-wire comparison, the own checks and the hand-off views beside it; `RECORD=--record` renews `runs/signoff.csv` |
| `make release` | the `--release` run on the database of the last `make signoff`, into `build/signoff/release`, once that run has passed and written its figures to `runs/signoff.csv` |
| `make own-checks` | floorplan, clock figures, core reset tree, gate enables, idle ratio (with the gate-level workload run), reset state, scan shift and the directed bench runs on the final netlist |
| `make reset-report`, `make reset-report-cases`, `make revision-view-cases` | the core reset tree's check on a database (the placed one by default), and the bad inputs that it and the revision view must fail on |
| `make views VIEWS_RUN=NNN` | the hand-off views of the sign-off database (below) |

`FLOW_CORES` (default 8) sets the flow's threads and `CORES` (default 8) the
sign-off command's jobs, so that runs repeat with the same counts.

CI (`.ci/run`) installs what it uses and runs `make ci`. CI places without
the timing- and routability-driven passes of global placement, which take 10
of the flow's 12 placement minutes; the checks that it runs on the placed
database read constraints, taps, macros, pins and chains, which those passes
do not change. Run one after the other, the checks and the mutants took 19
of CI's 20 min 16 s in the last timed trial (commit e9eb056), and CI on
commit 8663fe7 took 23 min 49 s. With the mutants beside the other checks,
CI on commit bc8f5c1 passed in 18 min 8 s, and `make ci` with the patched
copy's bench in a clean clone of commit c9e6e59 passed in 13 min 42 s
(beside other runs on the machine; `.ci/run` itself was not run). With release 1.3's placement hooks and the reset and revision cases,
`make ci` in a clean clone of commit 3cb206a passed in 31 min, beside a
routing ECO run on 6 threads, and with the bench's `metric_hold` step in a
clean clone of commit e54e126 in 26 min 45 s with nothing else running, over
CI's 20-minute aim (`.ci/run` itself was not run).

## Hand-off views

`make views` (part of `make signoff`) writes into `build/slss/views`, from
the database that sign-off reads and the sign-off command's extraction of it.
Release 1.2's commit also wrote its change view `slss_eco_change.rst` (each
spare cell used with its group and site, every net connected, disconnected or
routed again, and the layers whose masks changed). The tables in
`doc/integration.rst` were last written from run 031's views of release 1.2,
and release 1.3's run will write them again:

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
five faults D1 to D5, each with a test that fails without the mend.

## Documents

The specification is `doc/plan.rst` (units, budgets, memories, clocking,
resets, scan, sizing) with `doc/interface.rst` (ports, registers, result
beats, resets, concurrent requests) and the unit documents in `doc/units/`.
`doc/flow.rst` derives the floorplan and lists the constraints,
`doc/design_review.rst` keeps the plan's review, `doc/verification.rst` the
test plan, `doc/model.rst` the reference model, `doc/checks.rst` the
project's own checks and `doc/integration.rst` the integration notes.
`runs/` records each run that decided something.

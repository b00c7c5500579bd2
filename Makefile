PYTHON    ?= /usr/bin/python3
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME PYTHON

CORES     ?= 8
SIGNOFF   := signoff run signoff/slss.toml -j $(CORES)

.PHONY: balance-offsets ci ci-checks ci-mutants ci-place model-test unit cases bench bench-lanes13 coverage mutants xcheck early signoff release final-parasitics own-checks scan-shift \
	check-floorplan-final clock-report reset-report-final enable-report idle-ratio gate-workload xcheck-final netlist-bench

# Three parts run side by side on 15 cores: the flow through placement (6 threads), the
# mutants (5 jobs) and the other checks (4 jobs), which run one after another; the early
# sign-off then reads what the flow placed. Run one after the other, the checks and the
# mutants took 19 of CI's 20 minutes (trial of commit e9eb056). CI places into a folder of
# its own without the timing- and routability-driven passes of global placement, which
# take 10 of its 12 minutes: the flow check, the floorplan check and the early sign-off
# read constraints, taps, macros, pins and chains, which those passes do not change, and
# the full flow (make place, make signoff) runs them with the passes on.
CI_BUILD = build/ci
CI_PLACE = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
MUTANT_JOBS ?= 6

ci:
	$(MAKE) -j3 --no-print-directory ci-checks ci-mutants ci-place
	$(MAKE) --no-print-directory early FLOW_BUILD=$(CI_BUILD)
	$(MAKE) --no-print-directory reset-report-cases revision-view-cases FLOW_BUILD=$(CI_BUILD)

ci-place:
	$(MAKE) --no-print-directory ci-flow FLOW_BUILD=$(CI_BUILD) FLOW_CORES=6 ORFS_SETTINGS='$(CI_PLACE)'

ci-checks:
	$(MAKE) --no-print-directory model-test unit xcheck bench bench-lanes13 coverage lef-check-cases balance-offsets CORES=4

ci-mutants:
	$(MAKE) --no-print-directory mutants MUTANT_JOBS=5

# The tree stage's latency offsets are generated from the run records named here; the
# check writes them again, compares, and runs the generator on the bad inputs.
BALANCE_RENAMES = clk_demod_tree_zone_demod_2=clk_demod_tree_zone_demod_0,clk_demod_tree_zone_demod_3=clk_demod_tree_zone_demod_2
BALANCE_RUNS = 037:runs/037-clock-balance.rpt:runs/037-clock-groups.tsv:$(BALANCE_RENAMES) \
	038:runs/038-clock-balance.rpt:runs/038-clock-groups.tsv:$(BALANCE_RENAMES)
BALANCE_BAD = tests/cases/balance_offsets
balance-offsets:
	mkdir -p build/balance_offsets
	$(PYTHON) scripts/balance_offsets.py build/balance_offsets/balance_offsets.tcl $(BALANCE_RUNS)
	cmp build/balance_offsets/balance_offsets.tcl flow/balance_offsets.tcl
	! $(PYTHON) scripts/balance_offsets.py build/balance_offsets/bad.tcl 038:runs/038-clock-balance.rpt:$(BALANCE_BAD)/missing_root.tsv
	! $(PYTHON) scripts/balance_offsets.py build/balance_offsets/bad.tcl 038:$(BALANCE_BAD)/short_line.rpt:runs/038-clock-groups.tsv
	! $(PYTHON) scripts/balance_offsets.py build/balance_offsets/bad.tcl 038:runs/038-clock-balance.rpt:runs/038-clock-groups.tsv:clk_demod_tree_zone_demod_9=clk_demod_tree_zone_demod_0
	! $(PYTHON) scripts/balance_offsets.py build/balance_offsets/bad.tcl 038:runs/038-clock-balance.rpt:runs/038-clock-groups.tsv:clk_demod_tree_zone_demod_2=clk_demod_tree_zone_demod_3
	@echo "balance-offsets: table current, the four bad inputs refused"

model-test:
	$(PYTHON) model/test_sidelink.py

cases:
	$(PYTHON) model/gen_cases.py

unit:
	$(MAKE) -C tests/unit

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# The bench at the largest accepted lane count, where BENCH_BIN_LANES lets it pass
# BIN_LANES to the design. Only test=store_resume has expected results for 13 lanes.
LANES13_BUILD = build/bench_lanes13
LANES13_LOG = $(LANES13_BUILD)/store_resume.log
LANES13_THREADS = 4
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
STDCELL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The tie and clock-mux cells come from Liberty and the clock gate from its own model.
# The C++ is split and built without optimization: the one run is short, and the build
# took 1 min 45 s with the run, against 4 min 48 s at -O1 (both beside a flow run).
bench-lanes13:
	mkdir -p $(LANES13_BUILD)
	yosys -q -p "read_liberty -ignore_miss_func $(STDCELL_LIBERTY); select sg13g2_tielo sg13g2_mux2_2; \
		write_verilog -noattr -selected $(LANES13_BUILD)/cells.v"
	verilator --binary --timing --timescale 1ns/1ps --assert -j $(LANES13_THREADS) \
		-Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DBENCH_BIN_LANES -GBIN_LANES=13 \
		--output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
		--top-module slss_tb -Mdir $(LANES13_BUILD)/obj -o slss_tb \
		$(LANES13_BUILD)/cells.v tests/scan/sg13g2_slgcp_1.v $(SRAM_MODELS) $(DESIGN_FILES) tb/slss_tb.sv \
		> $(LANES13_BUILD)/build.log 2>&1 \
		|| { grep -m 20 "%Error" $(LANES13_BUILD)/build.log; exit 1; }
	$(LANES13_BUILD)/obj/slss_tb +test=store_resume +period_ns=8.68 > $(LANES13_LOG) 2>&1; \
	status=$$?; \
	grep "BENCH\|store_resume" $(LANES13_LOG); \
	test $$status -eq 0 && \
	! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(LANES13_LOG) && \
	grep -q "test store_resume: every check passed" $(LANES13_LOG) && \
	test "$$(grep BENCH $(LANES13_LOG) | tail -1)" = "BENCH PASS"

coverage:
	$(SIGNOFF) --only lock,coverage --out build/signoff/coverage

mutants:
	signoff run signoff/slss.toml -j $(MUTANT_JOBS) --only mutants --out build/signoff/mutants

xcheck:
	bash scripts/xcheck_reset.sh

early:
	test -f $(PLACED_ODB)
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

# The full run records its figures only when asked: make signoff RECORD=--record.
# It builds the flow's database and the two post-route rounds' on it, and signs off the
# second round's. The own checks, the hand-off views and the clock-wire comparison read the
# sign-off command's extraction of that database (build/signoff/final), made first, so
# that they run beside the full run, whose design-rule checks take about two hours (run
# 029). The views compare that folder's database with the one they write from. Every own
# check runs even when the run fails, and the target fails if any did.
SIGNOFF_OUT = build/signoff/slss
SIGNOFF_LOG = build/signoff/slss.log
FINAL_SIGNOFF = build/signoff/final
SPEF_SLOW = $(FINAL_SIGNOFF)/parasitics/slow_1p08V_125C.spef
OWN_CHECKS = build/checks

final-parasitics: eco
	signoff run signoff/slss.toml -j $(CORES) --only parasitics --out $(FINAL_SIGNOFF)
	test -f $(SPEF_SLOW)

# RUN names the run in the hand-off views; without it they name the commit (flow/flow.mk).
signoff: final-parasitics
	status=0; \
	$(SIGNOFF) $(RECORD) --out $(SIGNOFF_OUT) > $(SIGNOFF_LOG) 2>&1 & pid=$$!; \
	$(MAKE) --no-print-directory clock-wires || status=1; \
	$(MAKE) --no-print-directory clock-wires-cases || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory views VIEWS_RUN=$(RUN) VIEWS_SIGNOFF=$(FINAL_SIGNOFF) || status=1; \
	wait $$pid || status=1; \
	cat $(SIGNOFF_LOG); \
	exit $$status

# The release bars (--release) on the database of the last make signoff, into a folder of
# its own so that the full run's report stays. It builds nothing, and runs only once the
# full run has passed and written its figures to runs/signoff.csv (make signoff
# RECORD=--record), because the bars' record check reads that file.
RELEASE_OUT = build/signoff/release
release:
	$(PYTHON) scripts/release_ready.py $(SIGNOFF_OUT)/report.json runs/signoff.csv
	mkdir -p build/signoff
	$(SIGNOFF) --release --out $(RELEASE_OUT) > $(RELEASE_OUT).log 2>&1; \
	status=$$?; \
	tail -3 $(RELEASE_OUT).log; \
	exit $$status

own-checks: check-floorplan-final clock-report reset-report-final enable-report idle-ratio xcheck-final scan-shift netlist-bench

check-floorplan-final:
	FLOORPLAN_DB=$(FINAL_ODB) FLOORPLAN_SETTINGS=flow/config.mk $(OPENROAD_CHECK) scripts/check_floorplan.tcl

clock-report:
	mkdir -p $(OWN_CHECKS)
	CLOCK_DB=$(FINAL_ODB) CLOCK_SPEF=$(SPEF_SLOW) CLOCK_OUT=$(OWN_CHECKS)/clock \
		$(OPENROAD_CHECK) scripts/clock_report.tcl

reset-report-final:
	mkdir -p $(OWN_CHECKS)
	RESET_DB=$(FINAL_ODB) RESET_SPEF=$(SPEF_SLOW) RESET_OUT=$(OWN_CHECKS)/reset \
		$(OPENROAD_CHECK) scripts/reset_report.tcl

enable-report:
	ENABLE_DB=$(FINAL_ODB) ENABLE_SPEF=$(SPEF_SLOW) $(OPENROAD_CHECK) scripts/enable_report.tcl

idle-ratio: gate-workload
	IDLE_DB=$(FINAL_ODB) IDLE_SPEF=$(SPEF_SLOW) IDLE_FULL_VCD=$(OWN_CHECKS)/full_load.vcd \
		IDLE_IDLE_VCD=$(OWN_CHECKS)/idle.vcd $(OPENROAD_CHECK) scripts/idle_ratio.tcl

# the workload run on the final netlist, cut into the full-load and idle windows
gate-workload:
	GATE_WORKLOAD_OUT=$(OWN_CHECKS) bash scripts/gate_workload.sh $(FINAL_BUILD)/results/6_final.v

xcheck-final:
	bash scripts/xcheck_reset.sh $(FINAL_BUILD)/results/6_final.v

# the bench runs that hold the directed checks, on the final netlist
netlist-bench:
	bash scripts/netlist_bench.sh $(FINAL_BUILD)/results/6_final.v stream_break registers offset_high offset_low crc_fail

scan-shift:
	bash scripts/scan_shift.sh $(FINAL_BUILD)/results/6_final.v $(FLOW_BUILD)/reports/scan_chains.rpt
	bash scripts/scan_shift.sh --self-test $(FINAL_BUILD)/results/6_final.v $(FLOW_BUILD)/reports/scan_chains.rpt

# simulation work folders, under OWN_CHECKS when that is given on the command line
OWN_WORK ?= $(if $(filter command line,$(origin OWN_CHECKS)),$(OWN_CHECKS)/work,build)
SCAN_WORK ?= $(OWN_WORK)/scan
GATE_WORKLOAD_WORK ?= $(OWN_WORK)/power
NETLIST_BENCH_WORK ?= $(OWN_WORK)/netlist_bench
XCHECK_WORK ?= $(OWN_WORK)/xcheck
export SCAN_WORK GATE_WORKLOAD_WORK NETLIST_BENCH_WORK XCHECK_WORK

include flow/flow.mk
include flow/probe.mk

# The views come last in a run of hours, so a run that they cannot name stops before it starts.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error signoff: no run name: give RUN=NNN, or run in a git checkout, whose commit names it)
endif
endif

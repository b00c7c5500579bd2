# The own checks read FINAL_BUILD, FINAL_ODB, FINAL_SIGNOFF and OWN_CHECKS, so they judge
# the ECO's database when these name it:
#
#   make own-checks FINAL_BUILD=build/eco/layout FINAL_SIGNOFF=build/signoff/eco_final OWN_CHECKS=build/checks_eco
#
# The ECO keeps the scan chains, so scan-shift still reads FLOW_BUILD's scan_chains.rpt.

# simulation work folders, under OWN_CHECKS when that is given on the command line
OWN_WORK ?= $(if $(filter command line,$(origin OWN_CHECKS)),$(OWN_CHECKS)/work,build)
SCAN_WORK ?= $(OWN_WORK)/scan
GATE_WORKLOAD_WORK ?= $(OWN_WORK)/power
NETLIST_BENCH_WORK ?= $(OWN_WORK)/netlist_bench
XCHECK_WORK ?= $(OWN_WORK)/xcheck
export SCAN_WORK GATE_WORKLOAD_WORK NETLIST_BENCH_WORK XCHECK_WORK

# Environment settings (NAME=value, separated by spaces) for the netlist bench alone, such
# as the patched bench that the ECO's netlist needs. Empty, it runs as in release 1.1.
NETLIST_BENCH_SETTINGS ?=
$(foreach setting,$(NETLIST_BENCH_SETTINGS),$(eval netlist-bench: export $(setting)))

# The change view compares the ECO's database with release 1.1's sign-off database, and
# fails if a cell moved, changed size, was added or removed, or a clock or supply net changed.
ECO_VIEW_START ?= $(HOLD_BUILD)/results/6_final.odb
ECO_VIEW_DB ?= build/eco/layout/results/6_final.odb
ECO_VIEW_OUT ?= build/eco/views/slss_eco.rst
ECO_VIEW_LOG = $(basename $(ECO_VIEW_OUT)).log

.PHONY: eco-view
eco-view:
	@test -f $(ECO_VIEW_START) && test -f $(ECO_VIEW_DB) || { echo "eco-view: no $(ECO_VIEW_START) or $(ECO_VIEW_DB)"; exit 1; }
	mkdir -p $(dir $(ECO_VIEW_OUT))
	HANDOFF_START=$(ECO_VIEW_START) HANDOFF_DB=$(ECO_VIEW_DB) HANDOFF_OUT=$(ECO_VIEW_OUT) \
		$(OPENROAD_CHECK) -no_splash scripts/handoff_eco.tcl > $(ECO_VIEW_LOG) 2>&1 \
		|| { grep "^handoff_eco:" $(ECO_VIEW_LOG) || tail -20 $(ECO_VIEW_LOG); exit 1; }
	grep "^handoff_eco:" $(ECO_VIEW_LOG)

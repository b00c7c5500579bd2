FLOW_BUILD ?= build/slss
FLOW_CORES ?= 8
FLOW_THREADS ?= 2
ECO_BUILD ?= $(FLOW_BUILD)_eco
PLACED_ODB = $(FLOW_BUILD)/results/3_place.odb
ROUTED_ODB = $(FLOW_BUILD)/results/6_final.odb
# The sign-off database is the one that the post-route round writes.
FINAL_BUILD = $(ECO_BUILD)
FINAL_ODB = $(FINAL_BUILD)/results/6_final.odb

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	RESULTS_DIR=$(FLOW_BUILD)/results \
	LOG_DIR=$(FLOW_BUILD)/logs \
	REPORTS_DIR=$(FLOW_BUILD)/reports \
	OBJECTS_DIR=$(FLOW_BUILD)/objects \
	NUM_CORES=$(FLOW_CORES) $(ORFS_SETTINGS)

OPENROAD_CHECK = openroad -exit -no_init -threads $(FLOW_THREADS)

.PHONY: synth floorplan place cts route layout layout-parasitics eco1 eco1-parasitics eco clock-wires clock-wires-cases views ci-flow flow-check \
	check-floorplan check-floorplan-cases reset-report reset-report-cases revision-view-cases

synth:
	$(ORFS) synth
	cp $(FLOW_BUILD)/results/1_2_yosys.v $(FLOW_BUILD)/results/1_synth.v

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# the routed database, its netlist and parasitics, and the GDS
layout: route
	$(ORFS) finish

# The sign-off command's extraction of the finished database, which the ECO repairs against.
# The flow's own extraction read setup 0.47 ns better than sign-off on the same layout
# (+0.37 ns on run 019's routed database, -0.104 ns at sign-off on run 018's), so an ECO
# that read it left the misses in place.
LAYOUT_SIGNOFF = build/signoff/layout
layout-parasitics: layout
	signoff run signoff/slss.toml -j $(CORES) -D final=$(FLOW_BUILD) --only parasitics --out $(LAYOUT_SIGNOFF)
	test -f $(LAYOUT_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	test -f $(LAYOUT_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# The post-route rounds on the finished database (flow/eco.tcl): each repairs against the
# sign-off command's parasitics of its input database (for the first, ECO_PARASITICS names
# the folder; empty, the flow's own extraction stands in) with every clock net and clock
# cell held, then routes the nets that it changed in a session of their own with every
# other wire held and splices them back (flow/eco_route.sh), and writes the final report
# and GDS of its result in a folder of its own. The second round repairs what the first
# left: its repair reads the new wires by estimate, and in run 039 the first round's
# estimate of +0.19 ns read -0.026 ns once extracted, with one hold miss of -0.016 ns at an
# SRAM address pin. A round whose input already meets every target at its extraction
# changes nothing and hands the input on (flow/eco.tcl). The finished database stays as the
# flow left it.
ECO_PARASITICS ?= $(LAYOUT_SIGNOFF)/parasitics
ECO1_BUILD = $(FLOW_BUILD)_eco1
ECO1_SIGNOFF = build/signoff/eco1
ECO_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
ECO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach m,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
	RM_IHPSG13_2P_256x32_c2_bm_bist,$(ECO_SRAM_LEF)/$(m).lef)

# one round: $(1) the input build folder, $(2) the output build folder, $(3) the folder of
# the sign-off command's extraction of $(1), $(4) the detailed router's violation report
# whose nets the round routes again (the first round only)
define eco_round
	rm -rf $(2)/work
	mkdir -p $(2)/work $(2)/results $(2)/logs $(2)/reports $(2)/objects
	$(ORFS) WORK_HOME=$(1) RESULTS_DIR=$(1)/results LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports ECO_WORK=$(2)/work \
		ROUTE_DRC_REPORT=$(4) SIGNOFF_PARASITICS=$(3) \
		RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=7_1_eco run
	ECO_WORK=$(2)/work ECO_RESULTS=$(2)/results ECO_LOGS=$(2)/logs ECO_LEFS="$(ECO_LEFS)" \
		ECO_THREADS=$(FLOW_CORES) bash flow/eco_route.sh
	cp $(2)/results/6_1_fill.sdc $(2)/results/6_final.sdc
	$(ORFS) WORK_HOME=$(2) RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs \
		REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects do-6_report do-gds
endef

eco1: layout-parasitics
	$(call eco_round,$(FLOW_BUILD),$(ECO1_BUILD),$(ECO_PARASITICS),$(FLOW_BUILD)/reports/5_route_drc.rpt)

eco1-parasitics: eco1
	signoff run signoff/slss.toml -j $(CORES) -D final=$(ECO1_BUILD) --only parasitics --out $(ECO1_SIGNOFF)
	test -f $(ECO1_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	test -f $(ECO1_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

eco: eco1-parasitics
	$(call eco_round,$(ECO1_BUILD),$(ECO_BUILD),$(ECO1_SIGNOFF)/parasitics,)

# Every clock net's connections and wiring in the finished database against the sign-off
# database, which must be the same.
CLOCK_WIRES_BEFORE ?= $(ROUTED_ODB)
CLOCK_WIRES_AFTER ?= $(FINAL_ODB)
CLOCK_WIRES_OUT ?= build/clock_wires
clock-wires:
	CLOCK_WIRES_BEFORE=$(CLOCK_WIRES_BEFORE) CLOCK_WIRES_AFTER=$(CLOCK_WIRES_AFTER) CLOCK_WIRES_OUT=$(CLOCK_WIRES_OUT) \
		$(OPENROAD_CHECK) -no_splash scripts/clock_wires.tcl

# The comparison must fail on the finished database with the trunk spine's wiring removed.
CLOCK_WIRES_CASE = $(CLOCK_WIRES_OUT)/case
clock-wires-cases:
	mkdir -p $(CLOCK_WIRES_CASE)
	CUT_DB=$(ROUTED_ODB) CUT_OUT=$(CLOCK_WIRES_CASE)/spine_cut.odb $(OPENROAD_CHECK) -no_splash \
		tests/cases/clock_wires/spine_cut.tcl > $(CLOCK_WIRES_CASE)/spine_cut.log 2>&1 || { cat $(CLOCK_WIRES_CASE)/spine_cut.log; exit 1; }
	@echo "clock-wires-cases: comparing the database without the trunk spine's wiring, which must fail"
	@CLOCK_WIRES_BEFORE=$(ROUTED_ODB) CLOCK_WIRES_AFTER=$(CLOCK_WIRES_CASE)/spine_cut.odb CLOCK_WIRES_OUT=$(CLOCK_WIRES_CASE) \
		$(OPENROAD_CHECK) -no_splash scripts/clock_wires.tcl > $(CLOCK_WIRES_CASE)/clock_wires.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^clock_wires: trunk_spine: wiring changed" $(CLOCK_WIRES_CASE)/clock_wires.log; then \
		echo "clock-wires-cases: PASS: the comparison refuses the database without the trunk spine's wiring ($(CLOCK_WIRES_CASE)/clock_wires.log)"; \
	else \
		grep "^clock_wires:" $(CLOCK_WIRES_CASE)/clock_wires.log | sed 's/^/  | /'; \
		echo "clock-wires-cases: FAIL: the comparison does not refuse the database without the trunk spine's wiring (status $$status)"; exit 1; \
	fi

# Hand-off views of a routed database with the parasitics that its sign-off run extracted,
# so the views need that run (VIEWS_SIGNOFF, the command's --out folder) on this database.
# Each corner is timed in a session of its own, because with both corners loaded the fast
# model gets the slow corner's delays. VIEWS_RUN is the run that the files name: RUN
# when given (make signoff RUN=NNN), else the checkout's commit as git describe gives it,
# with -dirty when tracked files differ from it.
RUN ?= $(shell git describe --always --dirty --abbrev=7 2>/dev/null)
VIEWS_DB ?= $(FINAL_ODB)
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_SIGNOFF ?= build/signoff/final
VIEWS_OUT ?= $(FLOW_BUILD)/views
VIEWS_RUN ?= $(RUN)
VIEWS_CORNER_slow = slow_1p08V_125C
VIEWS_CORNER_fast = fast_1p32V_m40C
VIEWS_LOGS = $(VIEWS_OUT)/logs
HANDOFF = HANDOFF_DB=$(VIEWS_DB) HANDOFF_RUN=$(VIEWS_RUN) $(OPENROAD_CHECK) -no_splash

# Ports whose worst path is bounded by a set_max_delay -ignore_clock_latency, which drops a
# reference pin's latency but not a number. None since scan_out[7] is timed against clk_rx.
VIEWS_LATENCY_IGNORED_func =
VIEWS_LATENCY_IGNORED_shift =

views:
	@test -n "$(VIEWS_RUN)" || { echo "views: no run name: give VIEWS_RUN, or run in a git checkout, whose commit names it"; exit 1; }
	@test -f $(VIEWS_DB) && test -f $(VIEWS_GDS) || { echo "views: no $(VIEWS_DB) or $(VIEWS_GDS)"; exit 1; }
	@test ! $(VIEWS_DB) -nt $(VIEWS_GDS) || { echo "views: $(VIEWS_GDS) is older than $(VIEWS_DB)"; exit 1; }
	@cmp -s $(VIEWS_DB) $(VIEWS_SIGNOFF)/layout/final.odb || { echo "views: $(VIEWS_SIGNOFF) holds no sign-off run of $(VIEWS_DB)"; exit 1; }
	mkdir -p $(VIEWS_LOGS)
	cp $(VIEWS_GDS) $(VIEWS_OUT)/slss.gds
	for corner in slow fast; do \
		case $$corner in slow) name=$(VIEWS_CORNER_slow) ;; fast) name=$(VIEWS_CORNER_fast) ;; esac; \
		cp $(VIEWS_SIGNOFF)/parasitics/$$name.spef $(VIEWS_OUT)/slss_$$corner.spef || exit 1; \
	done
	HANDOFF_CORNER=slow HANDOFF_SPEF=$(VIEWS_OUT)/slss_slow.spef HANDOFF_SDC=constraints/slss_flow.sdc \
		HANDOFF_LIBERTY=$(VIEWS_OUT)/slss_slow.lib HANDOFF_LEF=$(VIEWS_OUT)/slss.lef HANDOFF_NETLIST=$(VIEWS_OUT)/slss.v \
		$(HANDOFF) scripts/handoff_liberty.tcl > $(VIEWS_LOGS)/liberty_slow.log 2>&1 || { tail -20 $(VIEWS_LOGS)/liberty_slow.log; exit 1; }
	HANDOFF_CORNER=fast HANDOFF_SPEF=$(VIEWS_OUT)/slss_fast.spef HANDOFF_SDC=constraints/slss_flow.sdc \
		HANDOFF_LIBERTY=$(VIEWS_OUT)/slss_fast.lib \
		$(HANDOFF) scripts/handoff_liberty.tcl > $(VIEWS_LOGS)/liberty_fast.log 2>&1 || { tail -20 $(VIEWS_LOGS)/liberty_fast.log; exit 1; }
	HANDOFF_LEF=$(VIEWS_OUT)/slss.lef $(HANDOFF) scripts/handoff_lef_check.tcl > $(VIEWS_LOGS)/lef_check.log 2>&1 \
		|| { tail -20 $(VIEWS_LOGS)/lef_check.log; exit 1; }
	grep "^handoff_lef_check:" $(VIEWS_LOGS)/lef_check.log
	for mode in func shift; do \
		for corner in slow fast; do \
			case $$mode in func) ignored='$(VIEWS_LATENCY_IGNORED_func)' ;; shift) ignored='$(VIEWS_LATENCY_IGNORED_shift)' ;; esac; \
			settings="HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(VIEWS_OUT)/slss_$$corner.spef HANDOFF_SDC=constraints/slss_$$mode.sdc \
				HANDOFF_OUT=$(VIEWS_OUT)/slss_$${mode}_$$corner.sdc HANDOFF_SLACKS=$(VIEWS_LOGS)/slss_$${mode}_$$corner.slacks"; \
			env $$settings $(HANDOFF) scripts/handoff_sdc.tcl > $(VIEWS_LOGS)/sdc_$${mode}_$$corner.log 2>&1 \
				|| { tail -20 $(VIEWS_LOGS)/sdc_$${mode}_$$corner.log; exit 1; }; \
			env $$settings HANDOFF_LATENCY_IGNORED="$$ignored" $(HANDOFF) scripts/handoff_sdc_check.tcl \
				> $(VIEWS_LOGS)/sdc_check_$${mode}_$$corner.log 2>&1 || { tail -20 $(VIEWS_LOGS)/sdc_check_$${mode}_$$corner.log; exit 1; }; \
			grep "^handoff_sdc_check:" $(VIEWS_LOGS)/sdc_check_$${mode}_$$corner.log; \
		done; \
	done
	HANDOFF_SDC=constraints/slss_func.sdc HANDOFF_OUT=$(VIEWS_OUT)/slss_axi_offset.rst HANDOFF_THREADS=$(FLOW_THREADS) \
		HANDOFF_SPEF_SLOW=$(VIEWS_OUT)/slss_slow.spef HANDOFF_SPEF_FAST=$(VIEWS_OUT)/slss_fast.spef \
		$(HANDOFF) scripts/handoff_axi_offset.tcl > $(VIEWS_LOGS)/axi_offset.log 2>&1 || { tail -20 $(VIEWS_LOGS)/axi_offset.log; exit 1; }
	grep "^handoff_axi_offset:" $(VIEWS_LOGS)/axi_offset.log
	HANDOFF_OUT=$(VIEWS_OUT)/slss_pins.rst $(HANDOFF) scripts/handoff_pins.tcl > $(VIEWS_LOGS)/pins.log 2>&1 \
		|| { tail -20 $(VIEWS_LOGS)/pins.log; exit 1; }
	HANDOFF_OUT=$(VIEWS_OUT)/slss_spares.rst $(HANDOFF) scripts/handoff_spares.tcl > $(VIEWS_LOGS)/spares.log 2>&1 \
		|| { tail -20 $(VIEWS_LOGS)/spares.log; exit 1; }
	grep "^handoff_spares:" $(VIEWS_LOGS)/spares.log
	HANDOFF_OUT=$(VIEWS_OUT)/slss_revision.rst $(HANDOFF) scripts/handoff_revision.tcl > $(VIEWS_LOGS)/revision.log 2>&1 \
		|| { tail -20 $(VIEWS_LOGS)/revision.log; exit 1; }
	grep "^handoff_revision:" $(VIEWS_LOGS)/revision.log
	TRUNK_DB=$(VIEWS_DB) TRUNK_RUN=$(VIEWS_RUN) TRUNK_THREADS=$(FLOW_THREADS) \
		TRUNK_SDC_FUNC=constraints/slss_func.sdc TRUNK_SDC_SHIFT=constraints/slss_shift.sdc \
		TRUNK_SPEF_SLOW=$(VIEWS_OUT)/slss_slow.spef TRUNK_SPEF_FAST=$(VIEWS_OUT)/slss_fast.spef \
		TRUNK_OUT=$(VIEWS_OUT)/slss_trunk_plan.rst $(OPENROAD_CHECK) -no_splash scripts/trunk_plan.tcl \
		> $(VIEWS_LOGS)/trunk_plan.log 2>&1 || { tail -20 $(VIEWS_LOGS)/trunk_plan.log; exit 1; }
	ls -l $(VIEWS_OUT)

# synthesis through placement, then the flow's gates on the placed database
ci-flow: place
	$(MAKE) -j1 --no-print-directory -f flow/flow.mk flow-check check-floorplan FLOW_BUILD=$(FLOW_BUILD)

# Unconstrained endpoints, unclocked registers, illegal macros and open supplies fail
# in check.tcl. A name that matches nothing is only a warning in OpenSTA, so the log
# is searched for it.
flow-check:
	for mode in func shift; do \
		log=$(FLOW_BUILD)/logs/flow_check_$$mode.log; \
		FLOW_DB=$(PLACED_ODB) FLOW_MODE=$$mode $(OPENROAD_CHECK) -log $$log flow/check.tcl > /dev/null || { cat $$log; exit 1; }; \
		if grep -E "\[WARNING STA-[0-9]+\].*(not found|no match)" $$log; then \
			echo "flow check: a $$mode constraint matches nothing"; exit 1; \
		fi; \
		tail -1 $$log; \
	done

check-floorplan:
	FLOORPLAN_DB=$(PLACED_ODB) FLOORPLAN_SETTINGS=flow/config.mk $(OPENROAD_CHECK) scripts/check_floorplan.tcl

# The check must fail on each bad input: a DEF with a planted fault against the flow's
# settings, or a settings file with a planted fault against the placed database.
check-floorplan-cases:
	for case in tests/cases/floorplan/*; do \
		case $$case in \
			*.def) database=$$case; settings=flow/config.mk ;; \
			*) database=$(PLACED_ODB); settings=$$case ;; \
		esac; \
		FLOORPLAN_DB=$$database FLOORPLAN_SETTINGS=$$settings $(OPENROAD_CHECK) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan_case.log; \
		status=$$?; \
		echo "$$case:"; grep "^FAIL\|^check_floorplan" $(FLOW_BUILD)/logs/check_floorplan_case.log; \
		if [ $$status -eq 0 ]; then echo "check_floorplan passed $$case"; exit 1; fi; \
	done
	STRIP_DB=$(PLACED_ODB) STRIP_OUT=$(FLOW_BUILD)/results/3_place_no_spares.odb $(OPENROAD_CHECK) scripts/strip_spares.tcl \
		> $(FLOW_BUILD)/logs/strip_spares.log || { cat $(FLOW_BUILD)/logs/strip_spares.log; exit 1; }
	echo "$(PLACED_ODB) less its spare groups:"
	FLOORPLAN_DB=$(FLOW_BUILD)/results/3_place_no_spares.odb FLOORPLAN_SETTINGS=flow/config.mk $(OPENROAD_CHECK) scripts/check_floorplan.tcl \
		> $(FLOW_BUILD)/logs/check_floorplan_case.log; \
	status=$$?; \
	grep "^FAIL\|^check_floorplan" $(FLOW_BUILD)/logs/check_floorplan_case.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL spare cells" $(FLOW_BUILD)/logs/check_floorplan_case.log; then \
		echo "check_floorplan did not fail the spare cells without them"; exit 1; \
	fi

# The abstract check on hand-written abstracts against a DEF that holds the die and the
# keep-out. Every pass_ case must pass, and every fail_ case must fail with a reason.
.PHONY: lef-check-cases
lef-check-cases:
	@for case in tests/cases/lef/*.lef; do \
		output=$$(HANDOFF_DB=tests/cases/lef/slss.def HANDOFF_LEF=$$case $(OPENROAD_CHECK) -no_splash scripts/handoff_lef_check.tcl 2>&1); \
		status=$$?; \
		line=$$(echo "$$output" | grep "^handoff_lef_check: \(PASS\|FAIL\)"); \
		echo "$$case: $${line:-no verdict, status $$status}"; \
		case $$(basename $$case) in \
			pass_*) test $$status -eq 0 -a -n "$$line" || exit 1 ;; \
			fail_*) test $$status -ne 0 && echo "$$line" | grep -q FAIL || exit 1 ;; \
			*) echo "$$case is named neither pass_ nor fail_"; exit 1 ;; \
		esac; \
	done

# The core reset tree: every reset pin's transition at the slow corner against 0.5 ns, and
# recovery and removal slack by region. The cases must fail: the placed database with the
# tree undone, and with one reset pin left open.
RESET_DB ?= $(PLACED_ODB)
RESET_SPEF ?=
reset-report:
	RESET_DB=$(RESET_DB) RESET_SPEF=$(RESET_SPEF) RESET_OUT=$(FLOW_BUILD)/reports/reset \
		$(OPENROAD_CHECK) scripts/reset_report.tcl

reset-report-cases:
	for case in tests/cases/reset/*.tcl; do \
		name=$$(basename $$case .tcl); \
		RESET_CASE_DB=$(PLACED_ODB) RESET_CASE_OUT=$(FLOW_BUILD)/results/3_place_$$name.odb $(OPENROAD_CHECK) $$case \
			> $(FLOW_BUILD)/logs/reset_case_$$name.log || { cat $(FLOW_BUILD)/logs/reset_case_$$name.log; exit 1; }; \
		RESET_DB=$(FLOW_BUILD)/results/3_place_$$name.odb RESET_OUT=$(FLOW_BUILD)/reports/reset_$$name \
			$(OPENROAD_CHECK) scripts/reset_report.tcl > $(FLOW_BUILD)/logs/reset_report_$$name.log; \
		status=$$?; \
		echo "$$case:"; grep "^reset_report: " $(FLOW_BUILD)/logs/reset_report_$$name.log | tail -3; \
		if [ $$status -eq 0 ] || ! grep -q "^reset_report: FAIL" $(FLOW_BUILD)/logs/reset_report_$$name.log; then \
			echo "reset_report passed $$case"; exit 1; \
		fi; \
	done

# The revision view must fail on the placed database with one revision tie replaced.
revision-view-cases:
	for case in tests/cases/revision/*.tcl; do \
		name=$$(basename $$case .tcl); \
		REVISION_CASE_DB=$(PLACED_ODB) REVISION_CASE_OUT=$(FLOW_BUILD)/results/3_place_$$name.odb $(OPENROAD_CHECK) $$case \
			> $(FLOW_BUILD)/logs/revision_case_$$name.log || { cat $(FLOW_BUILD)/logs/revision_case_$$name.log; exit 1; }; \
		HANDOFF_DB=$(FLOW_BUILD)/results/3_place_$$name.odb HANDOFF_RUN=case HANDOFF_OUT=$(FLOW_BUILD)/reports/revision_$$name.rst \
			$(OPENROAD_CHECK) -no_splash scripts/handoff_revision.tcl > $(FLOW_BUILD)/logs/revision_view_$$name.log 2>&1; \
		status=$$?; \
		echo "$$case:"; grep "^handoff_revision:" $(FLOW_BUILD)/logs/revision_view_$$name.log; \
		if [ $$status -eq 0 ] || ! grep -q "^handoff_revision: FAIL" $(FLOW_BUILD)/logs/revision_view_$$name.log; then \
			echo "handoff_revision passed $$case"; exit 1; \
		fi; \
	done

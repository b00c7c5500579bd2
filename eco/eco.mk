# Release 1.2: a metal-only ECO on release 1.1's sign-off database.
#
# Release 1.1's sources stay as they are. Every change to rtl/, tb/, model/, tests/cases/
# and design.json is a patch in eco/ (applied in the order of their names) to a copy in
# ECO_SRC, whose design.json scripts/eco_design.py points at the copy. The copy is
# synthesised with the flow's own synthesis settings (flow/config.mk, unchanged) into
# ECO_SYNTH, and that netlist is the ECO level's files.synth.
ECO_SRC = build/eco/src
ECO_SYNTH = build/eco/synth
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF_CONFIG = signoff/slss_eco.toml

.PHONY: eco-src eco-synth

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "eco-src: $$patch"; \
		patch -p1 -s -f -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	test -z "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')"
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)

eco-synth: eco-src
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_SYNTH) DESIGN_JSON=$(ECO_SRC)/design.json

# The change on release 1.1's sign-off database (FINAL_ODB, the hold round's): the edit on
# spare cells (eco/overrun.py), the routing of the touched nets alone with every other
# wire held (eco/route.py), their wiring back in the edited database (eco/splice.py) and
# the router's rule check around them there (eco/check.tcl), in up to three rounds
# (eco/layout.sh), then the flow's final report and GDS steps in a folder of its own. ECO_START_DB may name
# another copy of that database while the scripts are worked on.
ECO_WORK = build/eco/work
ECO_LAYOUT = build/eco/layout
ECO_START_DB ?= $(FINAL_ODB)
ECO_THREADS ?= $(FLOW_CORES)
ECO_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
ECO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach m,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
	RM_IHPSG13_2P_256x32_c2_bm_bist,$(ECO_SRAM_LEF)/$(m).lef)
ECO_PYTHON = openroad -python -exit -no_init -threads $(ECO_THREADS)
ECO_FINAL_ODB = $(ECO_LAYOUT)/results/6_final.odb

.PHONY: eco-layout eco-route

eco-layout: eco-hold eco-synth
	$(MAKE) --no-print-directory eco-route

eco-route:
	rm -rf $(ECO_WORK) $(ECO_LAYOUT)
	mkdir -p $(ECO_WORK) $(ECO_LAYOUT)/results $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports $(ECO_LAYOUT)/objects
	ECO_START_DB=$(ECO_START_DB) ECO_WORK=$(ECO_WORK) ECO_LAYOUT=$(ECO_LAYOUT) ECO_LEFS="$(ECO_LEFS)" \
		ECO_THREADS=$(ECO_THREADS) bash eco/layout.sh
	cp $(ECO_LAYOUT)/results/6_1_fill.sdc $(ECO_LAYOUT)/results/6_final.sdc
	$(ORFS) WORK_HOME=$(ECO_LAYOUT) RESULTS_DIR=$(ECO_LAYOUT)/results LOG_DIR=$(ECO_LAYOUT)/logs \
		REPORTS_DIR=$(ECO_LAYOUT)/reports OBJECTS_DIR=$(ECO_LAYOUT)/objects do-6_report do-gds

# CI: the lock, the patched copy's design description and its bench
ECO_SIGNOFF_RUN = signoff run $(ECO_SIGNOFF_CONFIG) -j $(CORES)
.PHONY: eco-bench eco-final-parasitics

eco-bench: eco-src
	$(ECO_SIGNOFF_RUN) --only lock,design,bench --out build/signoff/eco_bench

# The sign-off command's extraction of the ECO's database, which its own checks and views
# read beside the full run, as for release 1.1.
ECO_FINAL_SIGNOFF = build/signoff/eco_final
ECO_SPEF_SLOW = $(ECO_FINAL_SIGNOFF)/parasitics/slow_1p08V_125C.spef

eco-final-parasitics: eco-layout
	$(ECO_SIGNOFF_RUN) --only parasitics --out $(ECO_FINAL_SIGNOFF)
	test -f $(ECO_SPEF_SLOW)

# Own checks and hand-off views of the ECO's database. The netlist bench runs the patched
# bench, which holds the new steps; the scan chains are release 1.1's.
ECO_OWN_CHECKS = build/checks_eco
ECO_VIEWS = build/eco/views
.PHONY: eco-own-checks eco-views

eco-own-checks:
	$(MAKE) --no-print-directory -k own-checks FINAL_BUILD=$(ECO_LAYOUT) FINAL_SIGNOFF=$(ECO_FINAL_SIGNOFF) \
		OWN_CHECKS=$(ECO_OWN_CHECKS) NETLIST_BENCH_SETTINGS=NETLIST_BENCH_TB=$(ECO_SRC)/tb/slss_tb.sv

eco-views:
	$(MAKE) --no-print-directory views VIEWS_DB=$(ECO_FINAL_ODB) VIEWS_SIGNOFF=$(ECO_FINAL_SIGNOFF) \
		VIEWS_OUT=$(ECO_VIEWS) VIEWS_RUN=$(RUN)
	$(MAKE) --no-print-directory eco-view ECO_VIEW_START=$(ECO_START_DB) ECO_VIEW_DB=$(ECO_FINAL_ODB) \
		ECO_VIEW_OUT=$(ECO_VIEWS)/slss_eco_change.rst

export DESIGN_NAME = slss
export DESIGN_NICKNAME = slss
export PLATFORM = ihp-sg13g2

# sources
DESIGN_JSON ?= design.json
export VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
export SDC_FILE = constraints/slss_flow.sdc

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
# Synthesis maps against the slow corner, where the 8.680 ns period binds.
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --threads 2
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export REMOVE_ABC_BUFFERS = 1

# floorplan
# flow/floorplan.tcl sizes the die from the synthesized area before initialize_floorplan.
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ROWS = 447
export FLOORPLAN_ASPECT = 1.3
export FLOORPLAN_MARGIN = 15.12
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/routing.tcl
export POST_FLOORPLAN_TCL = flow/scan.tcl
export PRE_MACRO_PLACE_TCL = flow/keepout.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export TAPCELL_TCL = flow/rows.tcl
export PDN_TCL = flow/pdn.tcl
# Spare-cell groups stand at fixed sites before global placement, so the placer works
# round them and CI's placed database holds them.
export POST_PDN_TCL = flow/spares.tcl

# placement
# Timing-driven placement: the placed worst slack was -6.65 ns without it and -0.08 ns with it.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/placed.tcl
export POST_DETAIL_PLACE_TCL = flow/supplies.tcl

# clock tree and scan chains
# The chains are stitched and the clk_core trunk is built ahead of the tree builder, which
# takes its arguments from flow/trunk.tcl. Timing repair waits for the constraints to be
# read again after the tree.
export PRE_CTS_TCL = flow/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/repair.tcl
export SLSS_SDC = $(SDC_FILE)
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER ?= 60
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# reports
export SKIP_REPORT_METRICS = 1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = flow/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = flow/trunk_keep.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finishing
# Decap is placed before detailed routing (flow/decap.tcl), and what is left of the rows
# is filled with plain fill cells. Metal density fill is not drawn.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 0

# PROBE_DB=4_cts.odb PROBE_OUT=folder openroad -gui -exit flow/probe.tcl
# Global route of the tree database, for judging a floorplan before detailed routing.
# Placement parasitics do not see a net routed round an SRAM, global-route ones do.
set out $::env(PROBE_OUT)
file mkdir $out

read_db $::env(PROBE_DB)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {1P_512x32 1P_256x32 1P_256x64 2P_256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${master}_c2_bm_bist_slow_1p08V_125C.lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# global route with the flow's layer settings
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/global_route.tcl
set_routing_layers -clock Metal2-Metal5
global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

# parasitics for the timing and clock sessions
read_sdc constraints/slss_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing -spef_file $out/slow.spef

# congestion map
if { [gui::enabled] } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  save_image -area [list 0 0 [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]] \
    -resolution 2.5 $out/congestion.png
}

# PROBE_DB=4_cts.odb PROBE_SPEF=slow.spef PROBE_MODE=func|shift openroad -exit flow/probe_timing.tcl
set mode $::env(PROBE_MODE)
read_db $::env(PROBE_DB)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {1P_512x32 1P_256x32 1P_256x64 2P_256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${master}_c2_bm_bist_slow_1p08V_125C.lib
}
read_sdc constraints/slss_${mode}.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PROBE_SPEF)

# worst paths by group
# the timer works in seconds
set setup_wns [expr { [sta::worst_slack_cmd max] * 1e9 }]
set setup_tns [expr { [sta::total_negative_slack_cmd max] * 1e9 }]
puts [format "probe %s: setup WNS %.3f ns, TNS %.1f ns, %d failing endpoints (slow corner, global-route parasitics)" \
  $mode $setup_wns $setup_tns [sta::endpoint_violation_count max]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -format end
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

current_design slss

# clk_core
create_clock -name clk_core -period 8.680 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# clk_axi
# clk_axi is clk_core divided by two at the top and edge-aligned with it, so paths between the two are timed.
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]
set_clock_uncertainty -setup 0.521 [get_clocks clk_axi]
set_clock_uncertainty -hold 0.050 [get_clocks clk_axi]

# clk_rx
create_clock -name clk_rx -period 65.104 [get_ports clk_rx]
set_clock_uncertainty -setup 1.954 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.050 [get_clocks clk_rx]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# test_mode at 0 selects the functional clock at every root clock_mux, and clk_scan is not a clock here.
set_case_analysis 0 [get_ports test_mode]
# scan_en at 0 holds every scan flip-flop on its functional input. The gates' GATE pins stay checked.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports s_axi_* -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]

# west samples
set rx_inputs [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock clk_rx -max 29.3 $rx_inputs
set_input_delay -clock clk_rx -min 2.0 $rx_inputs

# north axi
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_outside -max 8.7 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 8.7 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# east result stream
set east_inputs [get_ports res_tready]
set east_outputs [get_ports {res_tdata[*] res_tvalid res_tlast sf_strobe}]
set_input_delay {*}$core_outside -max 3.5 $east_inputs
set_input_delay {*}$core_outside -min 0.0 $east_inputs
set_output_delay {*}$core_outside -max 3.5 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# test access, 40% of clk_core
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3.472 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 3.472 $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

# test access on the clk_rx chain, 40% of clk_rx
# Chain 7 holds the clk_rx flip-flops, so its scan output leaves from a clk_rx register and is
# timed in that domain rather than as a crossing into clk_core.
set rx_outside [at_mean_arrival clk_rx]
set_output_delay {*}$rx_outside -max 26.042 [get_ports {scan_out[7]}]
set_output_delay {*}$rx_outside -min 0.0 [get_ports {scan_out[7]}]

# resets
set resets [get_ports {rst_core_n rst_axi_n rst_rx_n}]
# The resets are asynchronous and reach only reset_sync and synchronizer chains. Their delay is bounded by one clk_core period.
set_max_delay 8.68 -ignore_clock_latency -from $resets
# Release is retimed by the reset_sync of each domain, so no hold relation to any clock exists at the pins.
set_false_path -hold -from $resets

# clk_rx and clk_core crossings
# Samples cross in rx_fifo behind Gray pointers and two-stage synchronizers. The data path is bounded by one clk_core period.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
# The read pointer and the synchronized core reset return to clk_rx through synchronizers, bounded likewise.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
# The two clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
# As above, in the other direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

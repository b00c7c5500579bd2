# Pulasan-SLSS: the specification's limits for the flat block slss

kind = "block"
kit = "ihp-sg13g2"

# the first estimate was 32,000 cells as placed, and this setting is twice that; the frozen
# RTL synthesizes to about 86,000 logic cells at BIN_LANES 5, the value nearest the estimate,
# so the size bar of 1.5 times this setting holds the design within about 10% of its size
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
# longest bound on a crossing or an asynchronous input: one clk_core period
max_delay_ns = 8.68

# clocks, by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.680
uncertainty_ns = [0.050, 0.261]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 17.360
uncertainty_ns = [0.050, 0.521]

[[timing.clock]]
name = ["clk_rx"]
modes = ["func"]
period_ns = 65.104
uncertainty_ns = [0.050, 1.954]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.050, 1.200]

# west samples: clk_rx arrives with the data, so the budget is against the pin
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [2.0, 29.3]
against = "pin"

# north AXI4-Lite on clk_axi; the fabric is distant
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
load_ff = 20.0

# east result stream and subframe strobe on clk_core
[[timing.port]]
name = ["res_*", "sf_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# test access in the functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port during scan shift, against clk_scan
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# search throughput: core cycles per 1.92 Msps sample that the search takes, while its region is open
[[goal]]
figure = "bench_search_cycles_per_sample"
max = 60.0

# results within 0.1 ms of the subframe's end, in clk_core cycles
[[goal]]
figure = "bench_result_latency_cycles"
max = 11520

# outline at RTL freeze: 52% starting utilization, width 1.3 times height
[[goal]]
figure = "die_area_um2"
max = 3850000

# Port budgets count from the mean clock arrival, which exists only now that the tree is
# built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(SLSS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree fixes ahead of the balance
source flow/zone_feed.tcl
source flow/tree_placement.tcl
source flow/macro_clock.tcl
source flow/clock_fanout.tcl
estimate_parasitics -placement
detailed_placement

# The balance reads global-route parasitics, because placement parasitics read the long zone
# and subtree feeds up to 0.19 ns early (run 033), and the padding that they set left
# zones and the SRAMs behind them late at the probe.
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/routing.tcl
source flow/global_route.tcl
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
source flow/balance.tcl
source flow/rx_balance.tcl
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

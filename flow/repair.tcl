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
estimate_parasitics -placement

source flow/balance.tcl
source flow/rx_balance.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

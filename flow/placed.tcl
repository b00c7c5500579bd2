source flow/spare_clocks.tcl
source flow/gates.tcl
source flow/revision_ties.tcl
source flow/reset_tree.tcl
source flow/scan_clock.tcl

source flow/stitch.tcl
source flow/trunk.tcl
source flow/ungated_trees.tcl
source flow/zones.tcl

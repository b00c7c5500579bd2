source flow/stitch.tcl
source flow/trunk.tcl
source flow/zones.tcl

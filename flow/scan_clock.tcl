# clk_scan port buffer
# clk_scan drives only the three clock muxes, and no repair stage buffers a clock port,
# so in run 037 the port met the muxes with nothing between them and electrical failed
# (port_buffers). One buffer beside the pin drives the three mux inputs. It is made in odb,
# as the reset tree's are, because insert_buffer after the placement's parasitics
# estimate stops with EST-0104.
set block [ord::get_db_block]
set pin [$block findBTerm clk_scan]
if { $pin eq "NULL" } {
  error "scan_clock: no port clk_scan"
}
set port_net [$pin getNet]
set loads {}
foreach term [$port_net getITerms] {
  if { [$term isInputSignal] } {
    lappend loads $term
  }
}
if { [llength $loads] == 0 } {
  error "scan_clock: clk_scan drives nothing"
}

set cell [[ord::get_db] findMaster sg13g2_buf_8]
set box [$pin getBBox]
set dbu [$block getDbUnitsPerMicron]
set x [expr { ([$box xMin] + [$box xMax]) / 2 - [$cell getWidth] / 2 }]
set y [expr { [[$block getCoreArea] yMax] - 20 * $dbu }]
set buffer [odb::dbInst_create $block $cell clk_scan_port]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set net [odb::dbNet_create $block clk_scan_port_net]
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $net
foreach term $loads {
  $term disconnect
  $term connect $net
}
global_connect
puts "scan_clock: clk_scan buffered at ([expr { double($x) / $dbu }], [expr { double($y) / $dbu }]) for [llength $loads] loads"

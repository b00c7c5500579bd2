# Pin regions follow the macros, so they are set once the SRAMs are placed.
# place_pins orders the pins inside each region later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]

proc ports { patterns } {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$term getName]] } {
        lappend names [$term getName]
        break
      }
    }
  }
  return $names
}

# macro extents by unit, in um: left, bottom, right, top
proc unit_macros { unit } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left 1e9
  set bottom 1e9
  set right -1e9
  set top -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] || ![string match "${unit}.*" [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set left [expr { min($left, double([$box xMin]) / $dbu) }]
    set bottom [expr { min($bottom, double([$box yMin]) / $dbu) }]
    set right [expr { max($right, double([$box xMax]) / $dbu) }]
    set top [expr { max($top, double([$box yMax]) / $dbu) }]
  }
  return [list $left $bottom $right $top]
}

# no pins on the south edge, over the keep-out
exclude_io_pin_region -region [format "bottom:0-%.2f" $width]

# clk_core at the middle of the north edge, over the trunk
set middle [expr { round($width / 2.0 / 0.48) * 0.48 }]
place_pin -pin_name clk_core -layer Metal2 -location [list $middle $height] -pin_size {0.2 1.0} -force_to_die_boundary

# west: samples with their clock and reset, above the capture column
lassign [unit_macros u_capture] - - - capture_top
set west_low [expr { $capture_top + 20.0 }]
set west_high [expr { $height - 40.0 }]
set_io_pin_constraint -pin_names [ports {rx_* clk_rx rst_rx_n}] \
  -region [format "left:%.2f-%.2f" $west_low $west_high]

# north: axi, clocks, resets and test, west of the survivor store
lassign [unit_macros u_decoder] decoder_left - - -
set north_low [expr { 0.3 * $width }]
set north_high [expr { min(0.7 * $width, $decoder_left - 20.0) }]
set_io_pin_constraint -pin_names [ports {s_axi_* clk_axi clk_scan rst_core_n rst_axi_n test_mode scan_*}] \
  -region [format "top:%.2f-%.2f" $north_low $north_high]

# east: result stream and strobe, at the decoder between the LLR and survivor stores
# result_out sits at these pins beside the decoder, so the band is kept short.
set llr_top -1e9
set survivor_bottom 1e9
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] || ![string match "u_decoder.*" [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    set llr_top [expr { double([$box yMax]) / $dbu }]
  } else {
    set survivor_bottom [expr { double([$box yMin]) / $dbu }]
  }
}
set east_middle [expr { ($llr_top + $survivor_bottom) / 2.0 }]
set east_low [expr { max($llr_top + 20.0, $east_middle - 250.0) }]
set east_high [expr { min($survivor_bottom - 20.0, $east_middle + 250.0) }]
set_io_pin_constraint -pin_names [ports {res_* sf_*}] -region [format "right:%.2f-%.2f" $east_low $east_high]

puts [format "pins: west %.0f-%.0f, north %.0f-%.0f, east %.0f-%.0f, clk_core at %.2f" $west_low $west_high $north_low $north_high $east_low $east_high $middle]
source flow/result_out.tcl

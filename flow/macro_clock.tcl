# Each SRAM clock pin waits on a net of its own (clk_REGION_macro_N) while the tree is
# built. A buffer in front of the pin now drives it, fed from a nearby inner buffer of the
# region's tree that has a load to spare under the kit's fanout limit of 8.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_master [[ord::get_db] findMaster sg13g2_buf_16]

proc macro_clock_loads { net } {
  set loads 0
  foreach term [$net getITerms] {
    if { [$term isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# levels of tree buffers from a buffer down to the registers, 1 for a leaf buffer
proc macro_clock_height { inst } {
  if { [dict exists $::macro_clock_heights $inst] } {
    return [dict get $::macro_clock_heights $inst]
  }
  set height 1
  foreach term [[[$inst findITerm X] getNet] getITerms] {
    set load [$term getInst]
    if { [$term isInputSignal] && [string match clkbuf_* [$load getName]] } {
      set height [expr { max($height, [macro_clock_height $load] + 1) }]
    }
  }
  dict set ::macro_clock_heights $inst $height
  return $height
}
set ::macro_clock_heights {}

foreach macro_net [$block getNets] {
  if { ![regexp {^clk_([a-z]+)_macro_[0-9]+$} [$macro_net getName] - region] } {
    continue
  }
  set pin [lindex [$macro_net getITerms] 0]
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set sram_box [[$pin getInst] getBBox]
  if { $pin_y > ([$sram_box yMin] + [$sram_box yMax]) / 2 } {
    set y [expr { [$sram_box yMax] + 10 * $dbu }]
  } else {
    set y [expr { [$sram_box yMin] - 10 * $dbu }]
  }

  # A pin in a clock zone (flow/zones.tcl) is fed from inside that zone only.
  set zone ""
  if { [info exists ::clock_zones] } {
    foreach candidate $::clock_zones {
      lassign $candidate left bottom right top
      if { $x >= $left && $x <= $right && $y >= $bottom && $y <= $top } {
        set zone $candidate
      }
    }
  }

  # The pin is fed from the highest buffer of the region's tree within 400 um, two to four
  # levels above the registers, so that it lands ahead of the registers around it and
  # flow/balance.tcl pads it up to them.
  set best ""
  set best_distance 0
  foreach height {4 3 2} {
    foreach inst [$block getInsts] {
      if { ![string match clkbuf_* [$inst getName]] } {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if { ![string match *clk_${region}_tree* [$output getName]] || [macro_clock_loads $output] >= 8 } {
        continue
      }
      if { [macro_clock_height $inst] != $height } {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      if { $zone ne "" } {
        lassign $zone left bottom right top zone_net
        if { $inst_x < $left || $inst_x > $right || $inst_y < $bottom || $inst_y > $top } {
          continue
        }
      }
      set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
      if { $distance <= 400 * $dbu && ($best eq "" || $distance < $best_distance) } {
        set best $inst
        set best_distance $distance
      }
    }
    if { $best ne "" } {
      break
    }
  }
  set feed ""
  if { $best ne "" } {
    set feed [[$best findITerm X] getNet]
  } elseif { $zone ne "" } {
    set feed [$block findNet [lindex $zone 4]]
    set best [[$feed getFirstOutput] getInst]
    lassign [$best getLocation] inst_x inst_y
    set best_distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
  } else {
    set root [[$block findInst trunk_${region}_gated] findITerm X]
    set feed [$root getNet]
    set best [$root getInst]
    lassign [$best getLocation] inst_x inst_y
    set best_distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
  }

  set buffer [odb::dbInst_create $block $macro_master clock_[string range [$macro_net getName] 4 end]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $macro_net
  puts [format "macro_clock: %s (%s) fed from %s, %.0f um away" [$macro_net getName] [[$pin getInst] getName] \
    [$best getName] [expr { double($best_distance) / $dbu }]]
}
global_connect
detailed_placement

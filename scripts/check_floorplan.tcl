# FLOORPLAN_DB=placed.odb|case.def FLOORPLAN_SETTINGS=flow/config.mk openroad -exit scripts/check_floorplan.tcl
set results {}

proc result { verdict item detail } {
  lappend ::results $verdict
  puts [format "%-4s %-16s %s" $verdict $item $detail]
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0 }]
}

proc box_of { rect } {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# settings
set settings [dict create]
set channel [open $::env(FLOORPLAN_SETTINGS)]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line - name value] } {
    dict set settings $name $value
  }
}
close $channel

proc setting { name } {
  if { ![dict exists $::settings $name] } {
    return ""
  }
  return [dict get $::settings $name]
}

# database
set database $::env(FLOORPLAN_DB)
if { [file extension $database] eq ".def" } {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
  foreach master {1P_512x32 1P_256x32 1P_256x64 2P_256x32} {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_${master}_c2_bm_bist.lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
set die_width [expr { $die_right - $die_left }]
set die_height [expr { $die_top - $die_bottom }]
set site [expr { round(0.48 * $dbu) }]
set row [expr { round(3.78 * $dbu) }]

# keep-out
# A hard placement blockage on the south edge, a fifth of the width by a quarter of the
# height and centred, with routing blockages on Metal1 to Metal4 and nothing placed in it.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [box_of [$blockage getBBox]]
  if { ![$blockage isSoft] && [lindex $box 1] == $die_bottom } {
    set keepout $box
  }
}
if { $keepout eq "" } {
  result FAIL keep-out "no hard placement blockage on the south edge"
} else {
  lassign $keepout left bottom right top
  set problems {}
  if { abs(($right - $left) - $die_width / 5.0) > 2 * $site } {
    lappend problems [format "width %.2f um, not a fifth of %.2f" [expr { double($right - $left) / $dbu }] [expr { double($die_width) / $dbu }]]
  }
  if { abs(($top - $bottom) - $die_height / 4.0) > $row } {
    lappend problems [format "height %.2f um, not a quarter of %.2f" [expr { double($top - $bottom) / $dbu }] [expr { double($die_height) / $dbu }]]
  }
  if { abs(($left + $right) / 2.0 - ($die_left + $die_right) / 2.0) > 2 * $site } {
    lappend problems "not centred on the south edge"
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [[$box getTechLayer] getName] eq $layer && [$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top } {
        set covered 1
      }
    }
    if { !$covered } {
      lappend problems "no $layer routing blockage over it"
    }
  }
  set inside 0
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $keepout] } {
      incr inside
    }
  }
  if { $inside } {
    lappend problems "$inside instances inside"
  }
  foreach row_object [$block getRows] {
    if { [overlaps [box_of [$row_object getBBox]] $keepout] } {
      lappend problems "row [$row_object getName] runs through it"
      break
    }
  }
  if { [llength $problems] } {
    result FAIL keep-out [join $problems ", "]
  } else {
    result PASS keep-out [format "%.2f x %.2f um at x %.2f, M1-M4 blocked, empty" \
      [expr { double($right - $left) / $dbu }] [expr { double($top - $bottom) / $dbu }] [expr { double($left) / $dbu }]]
  }
}

# utilization
# The die is sized for 52% from the synthesized cell area that the floorplan recorded.
# Snapping the die to whole rows and sites moves it by less than half a point.
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set sram_area [expr { $sram_area + $area }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
lassign $core left bottom right top
set free [expr { double($right - $left) * ($top - $bottom) / $dbu / $dbu }]
if { $keepout ne "" } {
  lassign $keepout kx0 ky0 kx1 ky1
  set free [expr { $free - double(min($kx1, $right) - max($kx0, $left)) * (min($ky1, $top) - max($ky0, $bottom)) / $dbu / $dbu }]
}
set record [odb::dbDoubleProperty_find $block floorplan_cell_area]
if { $record eq "NULL" } {
  result SKIP utilization "no floorplan record in this database, so the starting figure is not judged"
} else {
  set start [expr { 100.0 * ([$record getValue] + $sram_area) / $free }]
  set now [expr { 100.0 * ($cell_area + $sram_area) / $free }]
  set verdict [expr { abs($start - 52.0) <= 0.5 && [setting FLOORPLAN_UTILIZATION] eq "0.52" ? "PASS" : "FAIL" }]
  result $verdict utilization [format "%.2f%% at the floorplan (52%% within 0.5), %.2f%% as placed, FLOORPLAN_UTILIZATION %s" \
    $start $now [setting FLOORPLAN_UTILIZATION]]
}
set aspect [expr { double($die_width) / $die_height }]
set verdict [expr { abs($aspect - 1.3) <= 0.005 && [setting FLOORPLAN_ASPECT] eq "1.3" ? "PASS" : "FAIL" }]
result $verdict aspect [format "die %.2f x %.2f um, width %.3f times height, FLOORPLAN_ASPECT %s" \
  [expr { double($die_width) / $dbu }] [expr { double($die_height) / $dbu }] $aspect [setting FLOORPLAN_ASPECT]]

# pins
# Nothing on the south edge; samples west, AXI north, result stream east, clk_core at the
# middle of the north edge.
set sides {{rx_* west} {clk_rx west} {rst_rx_n west} {s_axi_* north} {res_* east} {sf_* east}}
set problems {}
set counts [dict create west 0 north 0 east 0 south 0]
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$term getName]
  set pins [$term getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    lappend problems "$name is not placed"
    continue
  }
  lassign [box_of [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  set side ""
  if { $y0 <= $die_bottom } { set side south }
  if { $y1 >= $die_top } { set side north }
  if { $x0 <= $die_left } { set side west }
  if { $x1 >= $die_right } { set side east }
  dict incr counts $side
  if { $side eq "south" } {
    lappend problems "$name on the south edge"
    continue
  }
  foreach rule $sides {
    lassign $rule pattern wanted
    if { [string match $pattern $name] && $side ne $wanted } {
      lappend problems "$name on the $side edge, not $wanted"
    }
  }
  if { $name eq "clk_core" && ($side ne "north" || abs(($x0 + $x1) / 2.0 - ($die_left + $die_right) / 2.0) > 2 * $site) } {
    lappend problems "clk_core is not at the middle of the north edge"
  }
}
if { [llength $problems] } {
  result FAIL "pin sides" [join [lrange $problems 0 5] ", "]
} else {
  result PASS "pin sides" "west [dict get $counts west], north [dict get $counts north], east [dict get $counts east], south 0"
}

# macros
# R0 puts the pin edge south and MX north. In front of every pin edge lies a channel of
# at least 100 um, or 150 um where it faces another SRAM's pin edge.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set problems {}
set narrowest 1e9
foreach inst $macros {
  set orient [$inst getOrient]
  if { $orient ni {R0 MX} } {
    lappend problems "[$inst getName] in $orient"
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set facing_up [expr { $orient eq "MX" }]
  set edge [expr { $facing_up ? $y1 : $y0 }]
  set gap [expr { $facing_up ? [lindex $core 3] - $edge : $edge - [lindex $core 1] }]
  set needed 100.0
  set obstacles {}
  if { $keepout ne "" } {
    lappend obstacles [list $keepout R0]
  }
  foreach other $macros {
    if { $other ne $inst } {
      lappend obstacles [list [box_of [$other getBBox]] [$other getOrient]]
    }
  }
  foreach obstacle $obstacles {
    lassign $obstacle box other_orient
    lassign $box ox0 oy0 ox1 oy1
    if { $ox0 >= $x1 || $ox1 <= $x0 } {
      continue
    }
    if { $facing_up && $oy0 >= $edge } {
      set distance [expr { $oy0 - $edge }]
      set faces [expr { $other_orient eq "R0" && $box ne $keepout }]
    } elseif { !$facing_up && $oy1 <= $edge } {
      set distance [expr { $edge - $oy1 }]
      set faces [expr { $other_orient eq "MX" && $box ne $keepout }]
    } else {
      continue
    }
    if { $distance < $gap } {
      set gap $distance
      set needed [expr { $faces ? 150.0 : 100.0 }]
    }
  }
  set gap_um [expr { double($gap) / $dbu }]
  set narrowest [expr { min($narrowest, $gap_um) }]
  if { $gap_um < $needed - 0.01 } {
    lappend problems [format "[$inst getName] has %.1f um before its pins, %.0f needed" $gap_um $needed]
  }
}
if { [llength $macros] != 8 } {
  lappend problems "[llength $macros] SRAMs, 8 expected"
}
if { [llength $problems] } {
  result FAIL macros [join $problems ", "]
} else {
  result PASS macros [format "8 SRAMs in R0 or MX, narrowest pin channel %.1f um" $narrowest]
}

# routing layers
# Signals, pins and the clock stay on Metal1 to Metal5. The supply pins are on TopMetal2.
set problems {}
foreach { name wanted } {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if { [setting $name] ne $wanted } {
    lappend problems "$name is '[setting $name]', not $wanted"
  }
}
set limit [[$tech findLayer Metal5] getRoutingLevel]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if { [$term getSigType] in {POWER GROUND} } {
        if { [$layer getName] ne "TopMetal2" } {
          lappend problems "supply pin [$term getName] on [$layer getName]"
        }
      } elseif { [$layer getRoutingLevel] > $limit } {
        lappend problems "pin [$term getName] on [$layer getName]"
      }
    }
  }
}
set wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  incr wires
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  for { set step [$decoder next] } { $step != $odb::dbWireDecoder_END_DECODE } { set step [$decoder next] } {
    if { $step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] \
        && [[$decoder getLayer] getRoutingLevel] > $limit } {
      lappend problems "[$net getName] routed on [[$decoder getLayer] getName]"
      break
    }
  }
}
if { [llength $problems] } {
  result FAIL "routing layers" [join [lrange $problems 0 5] ", "]
} else {
  result PASS "routing layers" "signals up to Metal5 ($wires nets routed so far), supply pins on TopMetal2"
}

# scan chains
# Eight chains, each within one clock tree: six on clk_core, one on clk_axi, one on clk_rx.
# Before stitching the scan_in ports drive nothing.
proc clock_root { term } {
  for { set step 0 } { $step < 64 } { incr step } {
    set net [$term getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [regexp {^u_mux_(\w+)\.} [$inst getName] - domain] } {
      return $domain
    }
    set term ""
    foreach name {CLK A A0} {
      set candidate [$inst findITerm $name]
      if { $candidate ne "NULL" } {
        set term $candidate
        break
      }
    }
    if { $term eq "" } {
      return ""
    }
  }
  return ""
}

# The scan flip-flop that a net feeds, directly or through buffers and delay cells
# added for hold. The chain's own SCD wins over functional loads.
proc next_scan_flop { net previous } {
  for { set step 0 } { $step < 16 && $net ne "NULL" } { incr step } {
    set through "NULL"
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { [[$term getMTerm] getName] eq "SCD" && $inst ne $previous } {
        return $inst
      }
      if { [$term isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            set through [$output getNet]
          }
        }
      }
    }
    set net $through
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" } {
    incr scan_flops
  }
}
set stitched 0
for { set chain 0 } { $chain < 8 } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port ne "NULL" && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]] } {
    set stitched 1
  }
}
if { $scan_flops == 0 } {
  result FAIL "scan chains" "no scan flip-flops"
} elseif { !$stitched } {
  result SKIP "scan chains" "$scan_flops scan flip-flops, chains not stitched yet"
} else {
  set problems {}
  set domains {}
  for { set chain 0 } { $chain < 8 } { incr chain } {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr { $port eq "NULL" ? "NULL" : [$port getNet] }]
    set length 0
    set chain_domains {}
    set flop [next_scan_flop $net ""]
    while { $flop ne "" && $length < 100000 } {
      set domain [clock_root [$flop findITerm CLK]]
      if { $domain ni $chain_domains } {
        lappend chain_domains $domain
      }
      incr length
      set flop [next_scan_flop [[$flop findITerm Q] getNet] $flop]
    }
    if { $length == 0 } {
      lappend problems "scan_in\[$chain\] reaches no scan flip-flop"
    } elseif { [llength $chain_domains] != 1 } {
      lappend problems "chain $chain crosses [join $chain_domains { and }]"
    }
    lappend domains [lindex $chain_domains 0]
  }
  foreach { domain wanted } {core 6 axi 1 rx 1} {
    set found [llength [lsearch -all -exact $domains $domain]]
    if { $found != $wanted } {
      lappend problems "$found chains on clk_$domain, $wanted expected"
    }
  }
  if { [llength $problems] } {
    result FAIL "scan chains" [join $problems ", "]
  } else {
    result PASS "scan chains" "8 chains: [join $domains {, }]"
  }
}

# spare cells
# Groups of spare gates and flip-flops at fixed sites, within 150 um (Manhattan) of every
# row point outside the blockages, in each of the four gated regions and on the ungated
# branch, about 1% of the placed cells. Logic inputs and flip-flop data are tied low and
# resets high, the logic is do-not-touch, and every flip-flop is clocked from one tree.
# A metal-only change uses spares where they stand. A spare that it renames keeps its
# spare name in the string property spare_origin, which gives its group.
source [file join [file dirname [info script]] spare_tree.tcl]

set groups [dict create]
set origins [dict create]
set placed_cells 0
set spare_cells 0
set tie_cells 0
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || ![$inst isPlaced] } {
    continue
  }
  incr placed_cells
  set name [$inst getName]
  set origin $name
  set property [odb::dbStringProperty_find $inst spare_origin]
  if { $property ne "NULL" } {
    set origin [$property getValue]
    if { [string match spare_* $name] && $name ne $origin } {
      lappend problems "$name carries spare_origin $origin"
    }
  }
  if { ![regexp {^spare_([0-9]+)_} $origin - group] } {
    if { $property ne "NULL" } {
      lappend problems "$name carries spare_origin '$origin', which names no spare"
    }
    continue
  }
  if { [dict exists $origins $origin] } {
    lappend problems "[dict get $origins $origin] and $name are both $origin"
  }
  dict set origins $origin $name
  dict lappend groups $group $inst
  if { [string match sg13g2_tie* [$master getName]] } {
    incr tie_cells
  } else {
    incr spare_cells
  }
}

# The cells of a group stand at the same offsets from its sg13g2_tiehi in every group,
# so the offset that most groups share is the site of each spare.
proc spare_origin { inst } {
  set property [odb::dbStringProperty_find $inst spare_origin]
  return [expr { $property eq "NULL" ? [$inst getName] : [$property getValue] }]
}

proc spare_offset { inst anchor } {
  lassign [$inst getLocation] x y
  lassign [$anchor getLocation] anchor_x anchor_y
  return [list [expr { $x - $anchor_x }] [expr { $y - $anchor_y }] [expr { [$inst getOrient] eq [$anchor getOrient] }]]
}

set anchors [dict create]
set offset_counts [dict create]
dict for {group members} $groups {
  foreach inst $members {
    if { [spare_origin $inst] eq "spare_${group}_tiehi_0" } {
      dict set anchors $group $inst
    }
  }
  if { ![dict exists $anchors $group] } {
    continue
  }
  foreach inst $members {
    regsub {^spare_[0-9]+_} [spare_origin $inst] {} member
    dict incr offset_counts [list $member [spare_offset $inst [dict get $anchors $group]]]
  }
}
set sites [dict create]
dict for {key count} $offset_counts {
  lassign $key member offset
  if { ![dict exists $sites $member] || $count > [lindex [dict get $sites $member] 1] } {
    dict set sites $member [list $offset $count]
  }
}

set used {}
set centres {}
set regions [dict create search 0 capture 0 demod 0 decoder 0 ungated 0]
set wanted {inv nand2 nor2 a21o o21ai xor2 mux2 buf dfrbpq}
dict for {group members} $groups {
  set kinds {}
  set trees {}
  set x0 1e12
  set x1 -1e12
  set y0 1e12
  set y1 -1e12
  foreach inst $members {
    set name [[$inst getMaster] getName]
    regsub {^sg13g2_([a-z0-9]+?)_?[0-9]*$} $name {\1} kind
    lappend kinds $kind
    set box [$inst getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
      lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if { [string match tie* $kind] } {
      continue
    }

    # use: an input off the ties or a loaded output
    set loads {}
    set untied {}
    set unconnected {}
    set mistied {}
    set clocks {}
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      set net [$term getNet]
      if { ![$term isInputSignal] } {
        if { [$term isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
          lappend loads $pin
        }
        continue
      }
      if { $pin eq "CLK" } {
        lappend clocks $term
        continue
      }
      set tie [expr { $pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo" }]
      set driver [expr { $net eq "NULL" ? "NULL" : [$net getFirstOutput] }]
      if { $driver eq "NULL" } {
        lappend unconnected $pin
      } elseif { ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
        lappend untied $pin
      } elseif { [[[$driver getInst] getMaster] getName] ne $tie } {
        lappend mistied $pin
      }
    }
    set in_use [expr { [llength $loads] || [llength $untied] }]
    set origin [spare_origin $inst]
    set label [expr { $origin eq [$inst getName] ? $origin : "[$inst getName] ($origin)" }]

    if { !$in_use } {
      if { $kind ne "dfrbpq" && ![$inst isDoNotTouch] } {
        lappend problems "[$inst getName] is not do-not-touch"
      }
      foreach pin [concat $unconnected $mistied] {
        set tie [expr { $pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo" }]
        lappend problems "[$inst getName]/$pin is not tied by $tie"
      }
    } else {
      foreach pin $unconnected {
        lappend problems "[$inst getName]/$pin is unconnected"
      }
      regsub {^spare_[0-9]+_} $origin {} member
      if { ![dict exists $anchors $group] } {
        lappend problems "group $group has no spare_${group}_tiehi_0 to find the site of $label"
      } elseif { ![dict exists $sites $member] || [spare_offset $inst [dict get $anchors $group]] ne [lindex [dict get $sites $member] 0] } {
        lappend problems "$label is not at its site in group $group"
      }
    }

    set tree ""
    foreach term $clocks {
      set tree [spare_tree $term]
      lappend trees $tree
    }
    if { $in_use && [llength $clocks] && $tree eq "" } {
      lappend problems "$label is clocked from no clk_core tree"
    }
    if { $in_use } {
      lassign [$inst getLocation] x y
      set detail [format "%s %s in group %s, %s at %.2f, %.2f um" [$inst getName] \
        [expr { $origin eq [$inst getName] ? "($name)" : "($origin, $name)" }] $group [$inst getPlacementStatus] \
        [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
      if { [llength $clocks] } {
        append detail [expr { $tree eq "" ? ", no clock tree" : ", $tree tree" }]
      }
      append detail ", pins [join [concat $untied $loads]] connected"
      lappend used [list $group $detail]
    }
  }
  foreach kind $wanted {
    if { $kind ni $kinds } {
      lappend problems "group $group has no $kind"
    }
  }
  set trees [lsort -unique $trees]
  if { [llength $trees] != 1 || [lindex $trees 0] eq "" } {
    lappend problems "group $group flip-flops on trees '[join $trees {, }]'"
  } else {
    dict incr regions [lindex $trees 0]
  }
  lappend centres [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
}
dict for {region count} $regions {
  if { $count == 0 } {
    lappend problems "no group on the $region tree"
  }
}

# farthest row point outside the blockages, every fourth row in 10 um steps
set blocked {}
foreach blockage [$block getBlockages] {
  lappend blocked [box_of [$blockage getBBox]]
}
set farthest 0
foreach row_object [$block getRows] {
  lassign [box_of [$row_object getBBox]] left bottom right top
  if { (($bottom - [lindex $core 1]) / $row) % 4 != 0 } {
    continue
  }
  set y [expr { ($bottom + $top) / 2 }]
  for { set x $left } { $x <= $right } { incr x [expr { 10 * $dbu }] } {
    set free 1
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if { $x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1 } {
        set free 0
        break
      }
    }
    if { !$free } {
      continue
    }
    set nearest 1e12
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr { min($nearest, abs($cx - $x) + abs($cy - $y)) }]
    }
    set farthest [expr { max($farthest, $nearest) }]
  }
}
set farthest_um [expr { double($farthest) / $dbu }]
set share [expr { $placed_cells ? 100.0 * $spare_cells / $placed_cells : 0.0 }]
if { [dict size $groups] == 0 } {
  lappend problems "no spare groups"
} else {
  if { $farthest_um > 150.0 } {
    lappend problems [format "a row point lies %.1f um from the nearest group" $farthest_um]
  }
  if { $share < 0.7 || $share > 1.5 } {
    lappend problems [format "spare cells are %.2f%% of the placed cells, not about 1%%" $share]
  }
}
set used_groups [lsort -integer -unique [lmap spare $used { scan [lindex $spare 0] %d }]]
set use [expr { [llength $used] ? "[llength $used] used in group[expr { [llength $used_groups] > 1 ? "s" : "" }] [join $used_groups {, }]" : "0 used" }]
if { [llength $problems] } {
  result FAIL "spare cells" [join [lrange $problems 0 5] ", "]
} else {
  result PASS "spare cells" [format "%d groups (search %d, capture %d, demod %d, decoder %d, ungated %d), %d spare cells (%.2f%% of %d placed), %s and %d left, %d ties, farthest row point %.1f um" \
    [dict size $groups] {*}[dict values $regions] $spare_cells $share $placed_cells $use [expr { $spare_cells - [llength $used] }] $tie_cells $farthest_um]
}
foreach spare [lsort -dictionary -index 0 $used] {
  puts "     used [lindex $spare 1]"
}

set failed [llength [lsearch -all -exact $results FAIL]]
puts "check_floorplan: [llength [lsearch -all -exact $results PASS]] items pass, $failed fail, [llength [lsearch -all -exact $results SKIP]] not judged"
if { $failed } {
  exit 1
}

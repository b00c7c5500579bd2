# core reset tree
# The synchronized core reset reaches every reset pin through a planned buffer tree, one
# branch for each regional tree and one for the ungated branch, built here after global
# placement. The buffers that timing-driven placement put on the net are taken out first.
# The tree's cells and nets are do-not-touch, so that later repair neither buffers, sizes
# nor removes them.
source scripts/spare_tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::reset_fanout 8
set ::reset_wall [expr { 20 * $dbu }]

# second stage of u_reset_core
set source ""
foreach inst [$block getInsts] {
  if { ![string match "u_reset_core.stage1*" [$inst getName]] || ![[$inst getMaster] isSequential] } {
    continue
  }
  foreach term [[[$inst findITerm Q] getNet] getITerms] {
    set load [$term getInst]
    if { [$term isInputSignal] && [[$load getMaster] isSequential] && [string match "u_reset_core.*" [$load getName]] } {
      set source $load
    }
  }
}
if { $source eq "" } {
  error "reset_tree: no second stage of u_reset_core"
}
set root_net [[$source findITerm Q] getNet]

# placement buffers off the net
# Every load behind a buffer that placement added moves back to the root net.
set removed 0
set changed 1
while { $changed } {
  set changed 0
  foreach term [$root_net getITerms] {
    set inst [$term getInst]
    if { ![$term isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
      if { [$load getInst] ne $inst } {
        $load disconnect
        $load connect $root_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set changed 1
    break
  }
}
foreach term [$root_net getITerms] {
  if { [$term isInputSignal] && [string match sg13g2_inv* [[[$term getInst] getMaster] getName]] } {
    error "reset_tree: inverter [[$term getInst] getName] on [$root_net getName]"
  }
}

# reset pins by region
# A pin's region is the clk_core tree that clocks its flip-flop. Other loads, such as the
# synchronizer that carries the core reset to clk_axi, join the ungated branch, so that the
# root net stays short.
set regions {search capture demod decoder ungated}
set sinks [dict create]
set others 0
foreach term [$root_net getITerms] {
  set inst [$term getInst]
  if { $inst eq $source } {
    continue
  }
  if { [[$term getMTerm] getName] eq "RESET_B" } {
    set region [spare_tree [$inst findITerm CLK]]
    if { $region ni $regions } {
      error "reset_tree: [$inst getName] is clocked from no clk_core tree"
    }
  } else {
    set region ungated
    incr others
  }
  set box [$inst getBBox]
  dict lappend sinks $region [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $term]
}

# groups of at most eight by place
# A set is cut in two, at a multiple of eight while it needs more than one group, and
# between 30% and 70% of it. Where a gap of 20 um or more lies in that range, which is an
# SRAM or a blockage between the pins, the cut takes the widest one, so that no net runs
# round an SRAM. Otherwise the longer side is cut nearest its middle. A group of reset pins
# that spans more than 250 um (half perimeter) is cut again: the sparse pins at a region's
# edge otherwise made leaf nets up to 970 um long, at twice the transition of the others.
proc reset_span { items } {
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  return [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
}

proc reset_groups { items span } {
  set count [llength $items]
  if { $count == 1 || ($count <= $::reset_fanout && [reset_span $items] <= $span) } {
    return [list $items]
  }
  set step [expr { $count > $::reset_fanout ? $::reset_fanout : 1 }]
  set needed [expr { ($count + $step - 1) / $step }]
  set first [expr { max(1, int(floor(0.3 * $needed))) }]
  set last [expr { max($first, min($needed - 1, int(ceil(0.7 * $needed)))) }]
  set wall ""
  set median ""
  foreach axis {0 1} {
    set sorted [lsort -integer -index $axis $items]
    set extent [expr { [lindex $sorted end $axis] - [lindex $sorted 0 $axis] }]
    for { set k $first } { $k <= $last } { incr k } {
      set cut [expr { $k * $step }]
      set gap [expr { [lindex $sorted $cut $axis] - [lindex $sorted [expr { $cut - 1 }] $axis] }]
      if { $gap >= $::reset_wall && ($wall eq "" || $gap > [lindex $wall 0]) } {
        set wall [list $gap $cut $sorted]
      }
      set offset [expr { abs(2 * $k - $needed) }]
      if { $median eq "" || $extent > [lindex $median 0] || ($extent == [lindex $median 0] && $offset < [lindex $median 1]) } {
        set median [list $extent $offset $cut $sorted]
      }
    }
  }
  if { $wall ne "" } {
    lassign $wall - cut sorted
  } else {
    lassign $median - - cut sorted
  }
  return [concat [reset_groups [lrange $sorted 0 [expr { $cut - 1 }]] $span] [reset_groups [lrange $sorted $cut end] $span]]
}

# buffer sites
# A buffer stands at the centroid of its loads, or at the load nearest to it where the
# centroid falls on an SRAM, a hard blockage or a fence.
set ::reset_obstacles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::reset_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend ::reset_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::reset_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc reset_blocked { x y } {
  foreach box $::reset_obstacles {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

proc reset_site { items } {
  set x 0
  set y 0
  foreach item $items {
    set x [expr { $x + [lindex $item 0] }]
    set y [expr { $y + [lindex $item 1] }]
  }
  set x [expr { $x / [llength $items] }]
  set y [expr { $y / [llength $items] }]
  if { ![reset_blocked $x $y] } {
    return [list $x $y]
  }
  set nearest ""
  foreach item $items {
    lassign $item ix iy
    set distance [expr { abs($ix - $x) + abs($iy - $y) }]
    if { ![reset_blocked $ix $iy] && ($nearest eq "" || $distance < [lindex $nearest 2]) } {
      set nearest [list $ix $iy $distance]
    }
  }
  if { $nearest eq "" } {
    return [list $x $y]
  }
  return [lrange $nearest 0 1]
}

# one buffer and its net for a group, returned as an item for the level above
# The net is named apart from the buffer, because a SPEF node name:index is read as a pin
# of an instance of that name, and the tree's parasitics were then lost (STA-1652).
set ::reset_cells {}
proc reset_buffer { name master items site } {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  lassign $site x y
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr { $x - [$cell getWidth] / 2 }] [expr { $y - [$cell getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  foreach item $items {
    set term [lindex $item 2]
    $term disconnect
    $term connect $net
  }
  lappend ::reset_cells $inst
  return [list $x $y [$inst findITerm A]]
}

# branches
# Leaf buffers drive eight reset pins within a cluster, inner buffers eight buffers across
# a region, and each region's branch buffer and the root buffer long wires.
set branches {}
set summary {}
foreach region $regions {
  if { ![dict exists $sinks $region] } {
    error "reset_tree: no reset pin on the $region tree"
  }
  set items [dict get $sinks $region]
  set level 1
  set counts {}
  while { [llength $items] > $::reset_fanout } {
    set master [expr { $level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8" }]
    set span [expr { $level == 1 ? 250 * $dbu : 1e12 }]
    set above {}
    set index 0
    foreach group [reset_groups $items $span] {
      lappend above [reset_buffer reset_core_${region}_${level}_$index $master $group [reset_site $group]]
      incr index
    }
    lappend counts $index
    set items $above
    incr level
  }
  lappend branches [reset_buffer reset_core_$region sg13g2_buf_16 $items [reset_site $items]]
  lappend summary "$region [llength [dict get $sinks $region]] loads, buffers [join [concat $counts 1] /]"
}

# root buffer beside the second stage
set box [$source getBBox]
set root [reset_buffer reset_core_root sg13g2_buf_16 $branches [list [$box xMax] [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
[lindex $root 2] connect $root_net

# antenna diodes
# Every tree buffer takes an sg13g2_antennanp at its input. A long tree net into one small
# buffer input broke the antenna ratio at global route (202 against 200), and the router's
# antenna repair stops on a do-not-touch net (ODB-0373), so the diode is placed here.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
foreach buffer $::reset_cells {
  set inst [odb::dbInst_create $block $diode [$buffer getName]_antenna]
  lassign [$buffer getLocation] x y
  $inst setLocation [expr { $x - [$diode getWidth] }] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [[$buffer findITerm A] getNet]
  lappend diodes $inst
}
lappend ::reset_cells {*}$diodes

# supplies first, since global_connect skips a cell marked do not touch
global_connect
foreach inst $::reset_cells {
  $inst setDoNotTouch 1
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      [$term getNet] setDoNotTouch 1
    }
  }
}
$root_net setDoNotTouch 1
puts "reset_tree: [$root_net getName] from [$source getName], $removed placement buffers removed, $others other loads on the ungated branch"
puts "reset_tree: [llength $diodes] buffers with their diodes, [join $summary {; }]"

# The clk_core trunk is built here, ahead of the tree builder, which then works only
# below the five taps. The root clock_mux moves to the north pin, a spine of buffers runs
# down to the branch point at the die centre, and five branches of equal Manhattan length
# end at the four regional gates and at the ungated tap.
set block [ord::get_db_block]
set ::trunk_dbu [$block getDbUnitsPerMicron]
set dbu $::trunk_dbu
set die [$block getDieArea]
set ::trunk_core [$block getCoreArea]
set core $::trunk_core
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_hops 1
set hops $::trunk_hops

set mux [$block findInst u_mux_core.u_cell]
if { $mux eq "NULL" } {
  error "trunk: no root clock_mux u_mux_core.u_cell"
}
set root_net [[$mux findITerm X] getNet]

# obstacles for trunk buffers: SRAMs with their row halo, hard blockages
set ::trunk_obstacles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo [expr { 12 * $dbu }]
    lappend ::trunk_obstacles [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend ::trunk_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc trunk_point_is_free { x y } {
  set margin [expr { 20 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  if { $x < [$::trunk_core xMin] + $margin || $x > [$::trunk_core xMax] - $margin || $y < [$::trunk_core yMin] + $margin || $y > [$::trunk_core yMax] - $margin } {
    return 0
  }
  foreach box $::trunk_obstacles {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 0
    }
  }
  return 1
}

set ::trunk_lines {}
proc trunk_buffer { name x y input output } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  $buffer setLocation [expr { round($x - [$::trunk_master getWidth] / 2) }] [expr { round($y - [$::trunk_master getHeight] / 2) }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lappend ::trunk_lines [format "%-24s %10.2f %10.2f  %s -> %s" $name \
    [expr { double($x) / $::trunk_dbu }] [expr { double($y) / $::trunk_dbu }] [$input getName] [$output getName]]
  return $buffer
}

# double width and spacing on every trunk net
if { [$block findNonDefaultRule trunk] eq "NULL" } {
  create_ndr -name trunk -spacing *2 -width *2
}
set ::trunk_ndr [$block findNonDefaultRule trunk]
proc trunk_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setNonDefaultRule $::trunk_ndr
  return $net
}

# taps: the four gates and the ungated sinks, all on the root net now
set gates {}
set ungated {}
foreach term [$root_net getITerms] {
  set inst [$term getInst]
  if { $inst eq $mux } {
    continue
  }
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [regexp {^u_gate_([a-z]+)\.} [$inst getName] - region] } {
    dict set gates $region $term
  } else {
    lappend ungated $term
  }
}
if { [dict size $gates] != 4 } {
  error "trunk: found [dict size $gates] regional gates on the root net, expected 4"
}

set targets {}
dict for {region term} $gates {
  set box [[$term getInst] getBBox]
  dict set targets $region [list [expr { [$box xMin] - 6 * $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set sum_x 0.0
set sum_y 0.0
foreach term $ungated {
  set box [$term getBBox]
  set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
  set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
}
dict set targets ungated [list [expr { round($sum_x / [llength $ungated]) }] [expr { round($sum_y / [llength $ungated]) }]]

# root mux at the north pin
set pin_box [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_box [$pin_box getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set mux_y [expr { [$::trunk_core yMax] - 4 * round(3.78 * $dbu) }]
$mux setLocation [expr { $pin_x - [[$mux getMaster] getWidth] / 2 }] $mux_y
$mux setPlacementStatus PLACED

# spine
set center_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set center_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
foreach term $ungated {
  $term disconnect
}
dict for {region term} $gates {
  $term disconnect
}
set spine [trunk_net trunk_spine]
trunk_buffer trunk_spine_0 [expr { $pin_x + 6 * $dbu }] [expr { $mux_y - 2 * round(3.78 * $dbu) }] $root_net $spine
set branch_point [trunk_net trunk_branch_point]
trunk_buffer trunk_spine_1 $center_x $center_y $spine $branch_point

# Manhattan length of a branch through its planned points
proc trunk_length { points } {
  set length 0
  for { set i 1 } { $i < [llength $points] } { incr i } {
    lassign [lindex $points [expr { $i - 1 }]] x0 y0
    lassign [lindex $points $i] x1 y1
    incr length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  return $length
}

# Points of a branch whose hops advance evenly from the branch point to the tap, moved
# aside by the offset on one axis at the inner points, so that short branches detour.
proc trunk_points { start target axis offset } {
  lassign $start x0 y0
  lassign $target x1 y1
  set points [list $start]
  for { set hop 1 } { $hop < $::trunk_hops } { incr hop } {
    set x [expr { round($x0 + ($x1 - $x0) * $hop / double($::trunk_hops)) }]
    set y [expr { round($y0 + ($y1 - $y0) * $hop / double($::trunk_hops)) }]
    if { $axis eq "x" } {
      incr x $offset
    } else {
      incr y $offset
    }
    lappend points [list $x $y]
  }
  lappend points $target
  return $points
}

set start [list $center_x $center_y]
set longest 0
dict for {region target} $targets {
  set longest [expr { max($longest, [trunk_length [list $start $target]]) }]
}

set branch_lines {}
set tap_nets {}
dict for {region target} $targets {
  # the detour that brings this branch to the longest one, on the first free axis and side
  set chosen ""
  foreach axis {y x} {
    foreach side {1 -1} {
      set low 0
      set high $longest
      for { set step 0 } { $step < 40 } { incr step } {
        set middle [expr { ($low + $high) / 2 }]
        if { [trunk_length [trunk_points $start $target $axis [expr { $side * $middle }]]] < $longest } {
          set low $middle
        } else {
          set high $middle
        }
      }
      set points [trunk_points $start $target $axis [expr { $side * $high }]]
      set free 1
      foreach point [lrange $points 1 end-1] {
        if { ![trunk_point_is_free {*}$point] } {
          set free 0
        }
      }
      if { $chosen eq "" || ($free && ![lindex $chosen 1]) } {
        set chosen [list $points $free]
      }
    }
  }
  lassign $chosen points free

  # With a single hop a shorter branch has no inner point to detour through, so its first
  # buffer moves away from its tap, across the axis, by half the shortfall.
  set first $start
  set shortfall [expr { $longest - [trunk_length [list $start $target]] }]
  if { $hops == 1 && $region ne "ungated" && $shortfall > 0 } {
    lassign $start x0 y0
    lassign $target x1 y1
    set offset [expr { $shortfall / 2 }]
    set candidates [list [list [expr { $x0 - ($x1 >= $x0 ? $offset : -$offset) }] $y0] \
      [list $x0 [expr { $y0 - ($y1 >= $y0 ? $offset : -$offset) }]]]
    foreach candidate $candidates {
      if { [trunk_point_is_free {*}$candidate] } {
        set first $candidate
        break
      }
    }
    set points [list $start $first $target]
    set free [expr { $first ne $start }]
  }

  # one buffer beside the branch point or at its detour, one at each hop
  set net [trunk_net trunk_${region}_net_0]
  lassign $first x y
  trunk_buffer trunk_${region}_0 $x [expr { $y + 2 * round(3.78 * $dbu) }] $branch_point $net
  for { set hop 1 } { $hop <= $hops } { incr hop } {
    if { $hop == $hops && $region eq "ungated" } {
      set output [odb::dbNet_create $block clock_ungated]
    } elseif { $hop == $hops } {
      set output [trunk_net trunk_${region}_tap]
    } else {
      set output [trunk_net trunk_${region}_net_$hop]
    }
    set buffer [trunk_buffer trunk_${region}_$hop {*}[lindex $points [expr { $hop == $hops ? "end" : $hop }]] $net $output]
    set net $output
  }

  # the last buffer stands inside the gate's fence
  if { $region eq "ungated" } {
    foreach term $ungated {
      $term connect $net
    }
  } else {
    set gate [[dict get $gates $region] getInst]
    [dict get $gates $region] connect $net
    set group [$block findGroup gate_site_$region]
    $group addInst $buffer

    # The gate is a single-strength cell, so a buffer beside it drives the region's tree.
    set gated [[$gate findITerm GCLK] getNet]
    set tree [odb::dbNet_create $block [$gated getName]_tree]
    foreach term [$gated getITerms] {
      if { [$term getInst] ne $gate } {
        $term disconnect
        $term connect $tree
      }
    }
    set box [$gate getBBox]
    set driver [trunk_buffer trunk_${region}_gated [expr { [$box xMax] + 6 * $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $gated $tree]
    $group addInst $driver
    lappend tap_nets [$tree getName]

    # The tree builder gives SRAM clock pins a tree of their own and puts one more buffer
    # ahead of the register tree, so the SRAMs wait on a net of their own until the
    # tree is built (flow/macro_clock.tcl).
    set macro_count 0
    foreach term [$tree getITerms] {
      if { [[[$term getInst] getMaster] isBlock] } {
        set macro_net [odb::dbNet_create $block clk_${region}_macro_$macro_count]
        incr macro_count
        $term disconnect
        $term connect $macro_net
      }
    }
  }
  lappend branch_lines [format "%-10s %10.2f %10.2f %10.2f %s" $region \
    [expr { double([lindex $target 0]) / $dbu }] [expr { double([lindex $target 1]) / $dbu }] \
    [expr { double([trunk_length $points]) / $dbu }] [expr { $free ? "" : "detour crosses an obstacle" }]]
}

# Repair leaves the trunk alone: its buffers and nets are sized and placed here. Supplies
# are joined first, because global_connect skips a cell that is marked do not touch.
global_connect
foreach inst [$block getInsts] {
  if { [string match trunk_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match trunk_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}

# the tree builder works below the taps only
lappend tap_nets clock_ungated
foreach name {u_mux_axi.u_cell u_mux_rx.u_cell} {
  lappend tap_nets [[[$block findInst $name] findITerm X] getNet]
  set tap_nets [lreplace $tap_nets end end [[lindex $tap_nets end] getName]]
}

set report [open $::env(REPORTS_DIR)/clock_trunk.rpt w]
puts $report [format "%-10s %10s %10s %10s" branch tap_x tap_y length]
puts $report [join $branch_lines "\n"]
puts $report ""
puts $report [join $::trunk_lines "\n"]
puts $report ""
puts $report "tap nets: [join $tap_nets]"
close $report
puts [join $branch_lines "\n"]

# The tree builder chooses its own buffer spacing from its characterization. A fixed
# spacing of 250 um gave each region's tree about 0.1 ns more latency (run 015).
set ::env(CTS_ARGS) [list -clk_nets $tap_nets -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none -repair_clock_nets]
puts "trunk: tree below [join $tap_nets]"

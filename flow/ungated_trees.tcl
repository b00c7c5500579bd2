# ungated subtrees
# The ungated sinks span the die (the capture enable flip-flop near the west edge, result_out
# at the east pins), and one tree over all of them reached the sequencer through an 800 um
# detour (run 029). They are therefore split by place into subtrees, each rooted at its own
# centroid and fed from the ungated tap, as a zone is. The sequencer's bulk and the result
# registers seed the first two; any other sink joins the nearest subtree within reach or
# starts one of its own, so a far spare group never lengthens the path to the sequencer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ungated_reach [expr { 500 * $dbu }]
set ungated_net [$block findNet clock_ungated]
set ungated_tap [[$ungated_net getFirstOutput] getInst]

proc ungated_point { term } {
  set box [[$term getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ungated_median { values } {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

# seeds: the median of the sequencer's sinks and the centroid of result_out's
set sinks {}
set sequencer_x {}
set sequencer_y {}
set result_x {}
set result_y {}
foreach term [$ungated_net getITerms] {
  if { ![$term isInputSignal] } {
    continue
  }
  lassign [ungated_point $term] x y
  lappend sinks [list $term $x $y]
  set name [[$term getInst] getName]
  if { [string match u_sequencer.* $name] } {
    lappend sequencer_x $x
    lappend sequencer_y $y
  } elseif { [string match u_result_out.* $name] } {
    lappend result_x $x
    lappend result_y $y
  }
}
if { [llength $sequencer_x] == 0 || [llength $result_x] == 0 } {
  error "ungated_trees: no sequencer or result_out sinks on clock_ungated"
}
set seeds [list \
  [list control [ungated_median $sequencer_x] [ungated_median $sequencer_y]] \
  [list result [ungated_median $result_x] [ungated_median $result_y]]]

# Sinks are taken in order of their distance from the sequencer, so that far subtrees start
# at their inner edge.
lassign [lindex $seeds 0] - control_x control_y
set ordered {}
foreach sink $sinks {
  lassign $sink term x y
  lappend ordered [list [expr { abs($x - $control_x) + abs($y - $control_y) }] {*}$sink]
}
set assigned {}
set far_count 0
foreach sink [lmap entry [lsort -integer -index 0 $ordered] { lrange $entry 1 end }] {
  lassign $sink term x y
  set best ""
  foreach seed $seeds {
    lassign $seed name seed_x seed_y
    set distance [expr { abs($x - $seed_x) + abs($y - $seed_y) }]
    if { $distance <= $ungated_reach && ($best eq "" || $distance < [lindex $best 1]) } {
      set best [list $name $distance]
    }
  }
  if { $best eq "" } {
    set name far_$far_count
    incr far_count
    lappend seeds [list $name $x $y]
    set best [list $name 0]
  }
  dict lappend assigned [lindex $best 0] $term
}

if { [dict size $assigned] > 8 } {
  error "ungated_trees: [dict size $assigned] subtrees would load clock_ungated over the fanout limit of 8"
}

# one feed buffer beside the tap and one root buffer at the centroid for each subtree
set tree_nets {}
set tap_box [$ungated_tap getBBox]
set feed_x [expr { [$tap_box xMax] + 8 * $dbu }]
set feed_y [expr { [$tap_box yMin] }]
dict for {name terms} $assigned {
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [ungated_point $term] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr { $sum_x / [llength $terms] }]
  set y [expr { $sum_y / [llength $terms] }]
  set feed [trunk_net ungated_${name}_feed]
  set net [odb::dbNet_create $block clock_ungated_$name]
  trunk_buffer ungated_${name}_0 $feed_x $feed_y $ungated_net $feed

  # Repeaters keep each stretch of a far feed under 700 um, because the tree builder's
  # repair cannot buffer a do-not-touch net that breaks the slew limit (RSZ-3006).
  set length [expr { abs($x - $feed_x) + abs($y - $feed_y) }]
  set hops [expr { int(ceil(double($length) / (700 * $dbu))) }]
  for { set hop 1 } { $hop < $hops } { incr hop } {
    set next [trunk_net ungated_${name}_feed_$hop]
    trunk_buffer ungated_${name}_hop$hop [expr { round($feed_x + ($x - $feed_x) * $hop / double($hops)) }] \
      [expr { round($feed_y + ($y - $feed_y) * $hop / double($hops)) }] $feed $next
    set feed $next
  }
  trunk_buffer ungated_${name}_1 $x $y $feed $net
  set feed_y [expr { $feed_y + 2 * round(3.78 * $dbu) }]
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
  lappend tree_nets [$net getName]
  puts [format "ungated_trees: %s, %d sinks, root at (%.2f %.2f)" $name [llength $terms] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# Supplies are joined first, because global_connect skips a cell that is marked do not touch.
global_connect
foreach inst [$block getInsts] {
  if { [string match ungated_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match ungated_*_feed* [$net getName]] } {
    $net setDoNotTouch 1
  }
}

# the tree builder works below the subtree roots in place of clock_ungated
set arguments $::env(CTS_ARGS)
set index [expr { [lsearch -exact $arguments -clk_nets] + 1 }]
set clock_nets [lsearch -all -inline -not -exact [lindex $arguments $index] clock_ungated]
lset arguments $index [concat $clock_nets $tree_nets]
set ::env(CTS_ARGS) $arguments

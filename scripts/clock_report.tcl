set check_name clock_report
source [file join [file dirname [info script]] check_session.tcl]

set db [check_env CLOCK_DB]
if { $db eq "" } {
  check_fail "CLOCK_DB names no database"
}
set sdc_files [check_env CLOCK_SDC constraints/slss_func.sdc]
open_check_session $db $sdc_files [check_env CLOCK_SPEF]
puts "clock_report: [file tail $db] with [join $sdc_files], parasitics $parasitics"

set ideal [expr { !$clock_tree_built }]
if { $ideal } {
  puts "clock_report: no clock tree is built ($largest_clock_net drives $largest_clock_net_pins register clock pins), so every figure below is ideal"
}

foreach name {clk_core clk_axi clk_rx} {
  if { [get_clocks -quiet $name] eq "" } {
    check_fail "the SDC defines no clock $name"
  }
}

# The edge at which a register samples, from its clock-to-output arc. Sinks without one
# (no such arc in Liberty) are taken as rising-edge sinks, as every register of slss is.
proc active_edge { vertex } {
  set active rise
  set edges [$vertex out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] in {"Reg Clk to Q" "Latch En to Q"} } {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# {clock ns}: the late latency of the pin's given edge for every clock that reaches it,
# counted from that clock's own source edge. The clock name comes from the timer's path tag.
# An ideal clock has no network latency, though the timer still stores a propagated arrival.
proc pin_latencies { pin edge } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] - clock mark kind] } {
      continue
    }
    set source_edge [expr { $mark eq "^" ? "rise" : "fall" }]
    set latency 0.0
    if { $kind eq "prop" } {
      set latency [expr { ([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9 }]
    }
    if { ![dict exists $found $clock] || $latency > [dict get $found $clock] } {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max

# sink arrivals
set out_dir [check_env CLOCK_OUT build/clock_report]
file mkdir $out_dir
set table [open $out_dir/clock_arrivals.tsv w]
puts $table "clock\tpin\tcell\tlatency_ns"
set sinks {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set latencies [pin_latencies $pin [active_edge [lindex [$pin vertices] 0]]]
  if { [dict size $latencies] == 0 } {
    incr unclocked
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  dict for {clock latency} $latencies {
    dict set sinks $clock [get_full_name $pin] $latency
    puts $table [format "%s\t%s\t%s\t%.4f" $clock [get_full_name $pin] $cell $latency]
  }
}
close $table
if { [dict size $sinks] == 0 } {
  check_fail "no clock arrival could be read from the timer's path tags"
}
puts "clock_report: sink arrivals in $out_dir/clock_arrivals.tsv"
if { $unclocked > 0 } {
  puts "clock_report: $unclocked register clock pins are reached by no clock in this mode"
}

# spread of one clock's sinks, as {earliest latest mean}
proc spread { sinks clock } {
  if { ![dict exists $sinks $clock] } {
    check_fail "$clock reaches no register, so its figures cannot be computed"
  }
  set earliest ""
  set latest ""
  set sum 0.0
  dict for {pin latency} [dict get $sinks $clock] {
    if { $earliest eq "" || $latency < [lindex $earliest 1] } {
      set earliest [list $pin $latency]
    }
    if { $latest eq "" || $latency > [lindex $latest 1] } {
      set latest [list $pin $latency]
    }
    set sum [expr { $sum + $latency }]
  }
  set count [dict size [dict get $sinks $clock]]
  puts [format "clock_report: %s, %d sinks, earliest %s %.3f ns, latest %s %.3f ns" \
    $clock $count {*}$earliest {*}$latest]
  return [list [lindex $earliest 1] [lindex $latest 1] [expr { $sum / $count }]]
}

lassign [spread $sinks clk_core] core_earliest core_latest core_mean
lassign [spread $sinks clk_rx] rx_earliest rx_latest
lassign [spread $sinks clk_axi] - - axi_mean

# regional gates, found by master and instance name
set gate_arrivals {}
foreach region {search capture demod decoder} {
  set gates {}
  foreach cell [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
    if { [regexp "^u_gate_${region}\[./\]" [get_full_name $cell]] } {
      lappend gates $cell
    }
  }
  if { [llength $gates] != 1 } {
    check_fail "found [llength $gates] sg13g2_slgcp_1 instances for u_gate_$region, expected one"
  }
  set pin [get_pins -of_objects [lindex $gates 0] -filter "lib_pin_name == CLK"]
  set latencies [pin_latencies $pin rise]
  if { ![dict exists $latencies clk_core] } {
    check_fail "clk_core does not reach [get_full_name $pin]"
  }
  set arrival [dict get $latencies clk_core]
  dict set gate_arrivals $region $arrival
  puts [format "clock_report: u_gate_%s clock pin %s at %.3f ns" $region [get_full_name $pin] $arrival]
}
set gate_times [dict values $gate_arrivals]

# The tree of a sink is the net at the top of its chain of tree buffers: a trunk tap, a zone
# root or a subtree root, whose driver is placed by the flow rather than by the tree builder.
proc tree_root { term } {
  for { set depth 0 } { $depth < 60 } { incr depth } {
    set net [$term getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { ![regexp {^(clkbuf_|balance_|clock_split_)} [$inst getName]] } {
      return [$net getName]
    }
    set term [$inst findITerm A]
    if { $term eq "NULL" } {
      return [$net getName]
    }
  }
  return ""
}

proc unit_name { pin } {
  set name [get_full_name [get_cells -of_objects $pin]]
  if { [regexp {^(spare)_[0-9]+_} $name - unit] || [regexp {^([^./]+)[./]} $name - unit] } {
    return $unit
  }
  return top
}

# arrivals and extent by unit and by tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups {}
dict for {pin latency} [dict get $sinks clk_core] {
  set term [sta::sta_to_db_pin [get_pins $pin]]
  if { $term eq "" || $term eq "NULL" } {
    check_fail "no database pin for $pin"
  }
  set root [tree_root $term]
  if { $root eq "" } {
    check_fail "no tree root above $pin"
  }
  lassign [[$term getInst] getLocation] x y
  foreach key [list "unit [unit_name [get_pins $pin]]" "tree $root"] {
    dict lappend groups $key [list $latency $x $y]
  }
}
set table [open $out_dir/clock_groups.tsv w]
puts $table "kind	name	sinks	mean_ns	earliest_ns	latest_ns	span_um"
foreach key [lsort [dict keys $groups]] {
  lassign $key kind name
  set values [dict get $groups $key]
  set latencies [lmap value $values { lindex $value 0 }]
  set xs [lmap value $values { lindex $value 1 }]
  set ys [lmap value $values { lindex $value 2 }]
  set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
  set span [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
  set line [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.0f" $kind $name [llength $latencies] $mean \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $span]
  puts $table $line
  puts "clock_report: [string map {"\t" " "} $line]"
}
close $table

# loads of every clock net against the kit's fanout limit
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  for { set depth 0 } { $term ne "NULL" && $depth < 60 } { incr depth } {
    set net [$term getNet]
    if { $net eq "NULL" || [dict exists $clock_nets [$net getName]] } {
      break
    }
    set loads 0
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        incr loads
      }
    }
    dict set clock_nets [$net getName] $loads
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set term [[$driver getInst] findITerm A]
    if { $term eq "NULL" } {
      set term [[$driver getInst] findITerm CLK]
    }
  }
}
set widest [lrange [lsort -stride 2 -index 1 -integer -decreasing $clock_nets] 0 1]
set over [llength [lmap {net loads} $clock_nets { if { $loads > 8 } { set net } else { continue } }]]
puts [format "clock_report: %d clock nets, widest %s with %d loads, %d over 8" \
  [dict size $clock_nets] {*}$widest $over]
set gate_window [expr { [tcl::mathfunc::max {*}$gate_times] - [tcl::mathfunc::min {*}$gate_times] }]

# figures
set failed 0
proc figure { name value limit } {
  global failed ideal
  set status PASS
  if { $ideal || abs($value) > $limit } {
    set status FAIL
    set failed 1
  }
  puts [format "FIGURE %s %.3f %.3f %s" $name $value $limit $status]
}

# Release 1.3's targets for insertion and skew are 2.45 and 0.45 ns, tighter than the
# specification's 2.7 and 0.6 ns, to win back the margin that release 1.1 lost.
figure clk_core_insertion_ns $core_latest 2.450
figure clk_core_skew_ns [expr { $core_latest - $core_earliest }] 0.450
figure clk_rx_skew_ns [expr { $rx_latest - $rx_earliest }] 0.500
figure gate_window_ns $gate_window 0.150
figure clock_net_max_loads [lindex $widest 1] 8

# The offset is held to the clk_core skew limit, because a path between the two clocks sees
# it as skew.
figure clk_axi_mean_offset_ns [expr { $axi_mean - $core_mean }] 0.600

if { $ideal } {
  check_fail "no clock tree is built, so the clock figures cannot be judged"
}
if { $failed } {
  check_fail "a clock figure is over its limit"
}
puts "clock_report: PASS"

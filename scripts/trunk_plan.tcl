set handoff_name trunk_plan
source [file join [file dirname [info script]] handoff_session.tcl]

set db [handoff_file TRUNK_DB]
set run [handoff_env TRUNK_RUN]
set mode_sdc [dict create func [handoff_file TRUNK_SDC_FUNC] shift [handoff_file TRUNK_SDC_SHIFT]]
set corner_spef [dict create slow [handoff_file TRUNK_SPEF_SLOW] fast [handoff_file TRUNK_SPEF_FAST]]

# late rising-edge latency of every clock that reaches the pin, as {clock ns}
proc pin_latencies { pin } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] - clock] } {
      set latency [expr { ([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9 }]
      if { ![dict exists $found $clock] || $latency > [dict get $found $clock] } {
        dict set found $clock $latency
      }
    }
  }
  $paths finish
  return $found
}

# One corner and mode in a session of its own: every register clock pin, the
# trunk buffers' outputs and the gates' clock pins, written for the parent.
if { [info exists ::env(TRUNK_MEASURE)] } {
  lassign [split $::env(TRUNK_MEASURE) :] corner mode
  open_handoff_session $db $corner [dict get $corner_spef $corner]
  set ::clock_tree_built 1
  read_sdc [dict get $mode_sdc $mode]
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  set part [open [handoff_env TRUNK_PART] w]
  foreach pin [all_registers -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1" } {
      continue
    }
    set name "[[sta::sta_to_db_inst [$pin instance]] getName]/[get_property $pin lib_pin_name]"
    dict for {clock latency} [pin_latencies $pin] {
      puts $part [list sink $name $clock $latency]
    }
  }
  foreach cell [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
    foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
      dict for {clock latency} [pin_latencies $pin] {
        puts $part [list pin [get_full_name $pin] $clock $latency]
      }
    }
  }
  foreach cell [get_cells -quiet trunk_*] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      dict for {clock latency} [pin_latencies $pin] {
        puts $part [list pin [get_full_name $pin] $clock $latency]
      }
    }
  }
  close $part
  exit 0
}

set out [handoff_env TRUNK_OUT]
set threads [expr { [info exists ::env(TRUNK_THREADS)] ? $::env(TRUNK_THREADS) : 1 }]
file mkdir [file dirname $out]

set sinks {}
set pins {}
foreach corner {slow fast} {
  foreach mode {func shift} {
    set part [file rootname $out]_${corner}_$mode.part
    file delete $part
    puts "trunk_plan: measuring $mode at [handoff_corner_name $corner]"
    if { [catch { exec env TRUNK_MEASURE=$corner:$mode TRUNK_PART=$part \
        openroad -no_init -no_splash -threads $threads -exit [info script] >@ stdout 2>@ stderr } message] } {
      handoff_fail "the $mode session at $corner failed: $message"
    }
    if { ![file exists $part] } {
      handoff_fail "the $mode session at $corner wrote no $part"
    }
    set file [open $part]
    foreach line [split [string trim [read $file]] "\n"] {
      lassign $line kind name clock latency
      if { $kind eq "sink" } {
        dict set sinks $mode $corner $name $clock $latency
      } else {
        dict set pins $mode $corner $name $clock $latency
      }
    }
    close $file
    file delete $part
  }
}

# Each sink's region and root, by walking its clock net back through buffers to
# a regional gate and to the root clock_mux.
read_db $db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set walked {}
proc net_origin { net } {
  set key [$net getName]
  if { [dict exists $::walked $key] } {
    return [dict get $::walked $key]
  }
  set origin {unknown unknown}
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && $driver ne "" } {
    set inst [$driver getInst]
    set name [$inst getName]
    if { [regexp {^u_mux_([a-z]+)\.} $name - root] } {
      set origin [list ungated clk_$root]
    } else {
      set next ""
      set region ""
      if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [regexp {^u_gate_([a-z]+)\.} $name - region] } {
        set next [$inst findITerm CLK]
      } else {
        set inputs {}
        foreach term [$inst getITerms] {
          if { [$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND} } {
            lappend inputs $term
          }
        }
        if { [llength $inputs] == 1 } {
          set next [lindex $inputs 0]
        }
      }
      if { $next ne "" && [$next getNet] ne "NULL" } {
        set origin [net_origin [$next getNet]]
        if { $region ne "" } {
          set origin [list $region [lindex $origin 1]]
        }
      }
    }
  }
  dict set ::walked $key $origin
  return $origin
}

set origins {}
foreach name [dict keys [dict get $sinks func slow]] {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" } {
    handoff_fail "no instance for the clock pin $name"
  }
  set term [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
  if { $term eq "NULL" || [$term getNet] eq "NULL" } {
    handoff_fail "$name is on no net"
  }
  set origin [net_origin [$term getNet]]
  if { "unknown" in $origin } {
    handoff_fail "the clock of $name could not be traced to a root clock_mux"
  }
  dict set origins $name $origin
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc arrival { mode corner pin clock } {
  if { ![dict exists $::pins $mode $corner $pin $clock] } {
    handoff_fail "no $clock arrival at $pin in $mode at $corner"
  }
  return [format "%.3f" [dict get $::pins $mode $corner $pin $clock]]
}

# {count earliest mean latest} of a list of latencies
proc spread { values } {
  if { [llength $values] == 0 } {
    handoff_fail "a group of sinks is empty"
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [format "%.3f" [tcl::mathfunc::min {*}$values]] \
    [format "%.3f" [expr { $sum / [llength $values] }]] [format "%.3f" [tcl::mathfunc::max {*}$values]]]
}

# trunk buffers in the order the clock passes them
set trunk {}
foreach inst [$block getInsts] {
  if { [string match trunk_* [$inst getName]] } {
    dict set trunk [$inst getName] $inst
  }
}
if { ![dict exists $trunk trunk_spine_0] || ![dict exists $trunk trunk_spine_1] } {
  handoff_fail "the database has no trunk spine (trunk_spine_0, trunk_spine_1)"
}
# Each branch is a chain trunk_BRANCH_0 to trunk_BRANCH_N, whose last buffer is the tap
# (N is 1 with one buffer stage a branch, 2 with two).
set branches {}
set last {}
foreach name [lsort -dictionary [dict keys $trunk]] {
  if { [regexp {^trunk_([a-z]+)_([0-9]+)$} $name - branch index] && $branch ne "spine" } {
    if { $branch ni $branches } {
      lappend branches $branch
    }
    if { ![dict exists $last $branch] || $index > [dict get $last $branch] } {
      dict set last $branch $index
    }
  }
}
if { [llength $branches] != 5 || "ungated" ni $branches } {
  handoff_fail "expected four gated branches and the ungated one, found [join $branches {, }]"
}
proc tap_of { branch } {
  return trunk_${branch}_[dict get $::last $branch]
}
set order {trunk_spine_0 trunk_spine_1}
foreach branch $branches {
  for { set index 0 } { $index <= [dict get $last $branch] } { incr index } {
    if { ![dict exists $trunk trunk_${branch}_$index] } {
      handoff_fail "trunk branch $branch has no trunk_${branch}_$index"
    }
    lappend order trunk_${branch}_$index
  }
  if { [dict exists $trunk trunk_${branch}_gated] } {
    lappend order trunk_${branch}_gated
  }
}
foreach name [dict keys $trunk] {
  if { $name ni $order } {
    handoff_fail "trunk instance $name lies outside the plan of spine and branches"
  }
}

set rows {}
foreach name $order {
  set inst [dict get $trunk $name]
  lassign [center $inst] x y
  set output [[$inst findITerm X] getNet]
  lappend rows [list $name [[$inst getMaster] getName] [um $x] [um $y] [$output getName] \
    [arrival func slow $name/X clk_core] [arrival func fast $name/X clk_core]]
}
set buffer_table [table "Trunk buffers" \
  {buffer cell x_um y_um drives slow_ns fast_ns} $rows]

# branches from the branch point, as Manhattan lengths between the buffers'
# centres
lassign [center [dict get $trunk trunk_spine_1]] branch_x branch_y
set rows {}
foreach branch $branches {
  set points [list [list $branch_x $branch_y]]
  for { set index 0 } { $index <= [dict get $last $branch] } { incr index } {
    lappend points [center [dict get $trunk trunk_${branch}_$index]]
  }
  set planned 0
  for { set i 1 } { $i < [llength $points] } { incr i } {
    lassign [lindex $points [expr { $i - 1 }]] x0 y0
    lassign [lindex $points $i] x1 y1
    set planned [expr { $planned + abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  set tap [dict get $trunk [tap_of $branch]]
  lassign [center $tap] x y
  lappend rows [list $branch [um $planned] "[um $x], [um $y]" \
    [arrival func slow [tap_of $branch]/X clk_core] [arrival func fast [tap_of $branch]/X clk_core]]
}
lassign [center [dict get $trunk trunk_spine_0]] x0 y0
set spine [expr { abs($branch_x - $x0) + abs($branch_y - $y0) }]
set branch_table [table "Spine and branches" \
  {branch length_um end_um slow_ns fast_ns} \
  [concat [list [list spine [um $spine] "[um $branch_x], [um $branch_y]" \
    [arrival func slow trunk_spine_1/X clk_core] [arrival func fast trunk_spine_1/X clk_core]]] $rows]]

# regional gates
set rows {}
set window {}
foreach branch $branches {
  if { $branch eq "ungated" } {
    continue
  }
  set gate [$block findInst u_gate_$branch.u_cell]
  if { $gate eq "NULL" } {
    handoff_fail "no gate cell u_gate_$branch.u_cell"
  }
  lassign [center $gate] x y
  set fence [$block findRegion gate_site_$branch]
  if { $fence eq "NULL" } {
    handoff_fail "no gate site region gate_site_$branch"
  }
  set box [lindex [$fence getBoundaries] 0]
  set site "[um [$box xMin]], [um [$box yMin]] to [um [$box xMax]], [um [$box yMax]]"
  set slow [arrival func slow u_gate_$branch.u_cell/CLK clk_core]
  set fast [arrival func fast u_gate_$branch.u_cell/CLK clk_core]
  dict lappend window slow $slow
  dict lappend window fast $fast
  lappend rows [list u_gate_$branch "[um $x], [um $y]" $site $slow $fast]
}
foreach corner {slow fast} {
  dict set window $corner [format "%.0f" [expr { 1000 * ([tcl::mathfunc::max {*}[dict get $window $corner]] - [tcl::mathfunc::min {*}[dict get $window $corner]]) }]]
}
set gate_table [table "Regional gates" \
  {gate centre_um site_um slow_ns fast_ns} \
  [concat $rows [list [list window "" "" "[dict get $window slow] ps" "[dict get $window fast] ps"]]]]

# regions of clk_core
set rows {}
foreach region [concat [lsearch -all -inline -not $branches ungated] ungated] {
  set row [list $region]
  foreach corner {slow fast} {
    set values {}
    dict for {name origin} $origins {
      if { $origin eq [list $region clk_core] && [dict exists $sinks func $corner $name clk_core] } {
        lappend values [dict get $sinks func $corner $name clk_core]
      }
    }
    lassign [spread $values] count earliest mean latest
    if { $corner eq "slow" } {
      lappend row $count
    }
    lappend row $earliest $mean $latest
  }
  lappend rows $row
}
set region_table [table "Regions of clk_core in func" \
  {region sinks slow_earliest slow_mean slow_latest fast_earliest fast_mean fast_latest} $rows]

# every clock root in each mode
set rows {}
foreach {mode clock root} {func clk_core clk_core func clk_axi clk_axi func clk_rx clk_rx
    shift clk_scan clk_core shift clk_scan clk_axi shift clk_scan clk_rx} {
  set row [list $mode $clock $root]
  foreach corner {slow fast} {
    set values {}
    dict for {name origin} $origins {
      if { [lindex $origin 1] eq $root && [dict exists $sinks $mode $corner $name $clock] } {
        lappend values [dict get $sinks $mode $corner $name $clock]
      }
    }
    lassign [spread $values] count earliest mean latest
    if { $corner eq "slow" } {
      lappend row $count
    }
    lappend row $earliest $mean $latest
  }
  lappend rows $row
}
set clock_table [table "Clock latencies by mode" \
  {mode clock root sinks slow_earliest slow_mean slow_latest fast_earliest fast_mean fast_latest} $rows]

set file [open $out w]
puts $file ".. generated by scripts/trunk_plan.tcl from [file tail $db] of run $run with the sign-off parasitics"
puts $file ".. [file tail [dict get $corner_spef slow]] and [file tail [dict get $corner_spef fast]]; times are late rising-edge latencies"
puts $file ".. in ns from the clock port, with the 5% late derate of the mode's constraints"
puts $file ""
puts $file [join [list $buffer_table $branch_table $gate_table $region_table $clock_table] "\n"]
close $file
puts "trunk_plan: wrote $out"

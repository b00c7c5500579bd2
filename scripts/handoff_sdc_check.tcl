set handoff_name handoff_sdc_check
source [file join [file dirname [info script]] handoff_session.tcl]

set db [handoff_file HANDOFF_DB]
set spef [handoff_file HANDOFF_SPEF]
set sdc [handoff_file HANDOFF_OUT]
set corner [handoff_env HANDOFF_CORNER]
set slacks [handoff_file HANDOFF_SLACKS]

# the file must stand alone
set text [read [set file [open $sdc]]]
close $file
foreach pattern {{(?n)^\s*source\s} at_mean_arrival mean_clock_arrival reference_pin /opt/} {
  if { [regexp $pattern $text] } {
    handoff_fail "$sdc still holds '$pattern'"
  }
}

# The hand-off file alone, in a session that knows nothing of the sign-off
# helper, must give every port the slacks of the original constraints.
open_handoff_session $db $corner $spef
read_sdc $sdc

set expected {}
set file [open $slacks]
foreach line [split [string trim [read $file]] "\n"] {
  set fields [split $line "\t"]
  if { [llength $fields] != 3 } {
    handoff_fail "unreadable line in $slacks: $line"
  }
  dict set expected [lindex $fields 0] [lrange $fields 1 2]
}
close $file
if { [dict size $expected] == 0 } {
  handoff_fail "$slacks lists no port"
}

# A clock's source port carries the worst slack of every path of that clock,
# so it is left out. The internal paths are constrained by the same text.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# A set_max_delay with -ignore_clock_latency drops a reference pin's latency
# but not a number, so a port whose worst path is such a bound may differ by
# exactly one written latency. Those ports are named, and each must differ so.
set latencies {}
foreach {- value} [regexp -all -inline -line {^set \w+_(?:early|late) ([0-9.]+)$} $text] {
  lappend latencies $value
}
set ignored {}
if { [info exists ::env(HANDOFF_LATENCY_IGNORED)] } {
  set ignored $::env(HANDOFF_LATENCY_IGNORED)
}

set compared 0
set differ 0
set untimed 0
set shifted {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { ![dict exists $expected $name] } {
    handoff_fail "$name has no slack in $slacks"
  }
  set want_pair [dict get $expected $name]
  dict unset expected $name
  if { $name in $clock_ports } {
    continue
  }
  foreach side {max min} want $want_pair {
    set have [get_property $port slack_$side]
    if { [string is double -strict $want] && [string is double -strict $have] && abs($want) < 1e6 } {
      incr compared
      set offset [expr { $have - $want }]
      if { abs($offset) <= 0.0005 } {
        continue
      }
      if { $name in $ignored && [lsearch -exact $shifted $name] < 0 } {
        foreach latency $latencies {
          if { abs(abs($offset) - $latency) <= 0.0005 } {
            lappend shifted $name
            puts [format "handoff_sdc_check: %s %s slack %.4f ns, original %.4f ns, the written latency %.4f ns under -ignore_clock_latency" $name $side $have $want $latency]
            break
          }
        }
        if { [lsearch -exact $shifted $name] >= 0 } {
          continue
        }
      }
      puts [format "handoff_sdc_check: %s %s slack %.4f ns, original %.4f ns" $name $side $have $want]
      incr differ
    } elseif { $have ne $want } {
      # The timer can give a slack to a port whose fanout reaches no
      # endpoint. Such a port counts as untimed in both only when no path
      # starts at it.
      if { $want eq "INF" && [llength [find_timing_paths -from $port -path_delay $side -group_path_count 1]] == 0 } {
        incr untimed
        continue
      }
      puts "handoff_sdc_check: $name $side slack $have, original $want"
      incr differ
    }
  }
}
if { [dict size $expected] > 0 } {
  handoff_fail "ports of $slacks missing from the design: [dict keys $expected]"
}
if { $compared == 0 } {
  handoff_fail "no port has a finite slack, so nothing was compared"
}
foreach name $ignored {
  if { $name ni $shifted } {
    handoff_fail "$name is named as differing by a latency, but does not"
  }
}
if { $differ > 0 } {
  handoff_fail "$differ port slacks differ from the original constraints by more than 0.5 ps"
}
puts "handoff_sdc_check: PASS, $compared port slacks of [file tail $sdc] equal the original constraints' within 0.5 ps, [llength $shifted] by a latency as named, $untimed untimed in both, clock ports [join $clock_ports {, }] left out"

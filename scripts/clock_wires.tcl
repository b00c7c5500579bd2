set check_name clock_wires
source [file join [file dirname [info script]] check_session.tcl]

set sdc [check_env CLOCK_WIRES_SDC constraints/slss_flow.sdc]

proc net_pins { net } {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

# The wire as the decoder reads it, one call a line, with names in place of database ids.
# A patch (RECT) is read from the wire's data, because getRect returns by reference.
proc wire_calls { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set calls {}
  while { 1 } {
    set code [$decoder next]
    set index [$decoder getJunctionId]
    switch -- $code \
      $::odb::dbWireDecoder_END_DECODE {
        return $calls
      } $::odb::dbWireDecoder_PATH {
        lappend calls [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend calls [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $::odb::dbWireDecoder_SHORT {
        lappend calls [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend calls [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend calls [list point {*}[$decoder getPoint] $index]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend calls [list point_ext {*}[$decoder getPoint_ext] $index]
      } $::odb::dbWireDecoder_VIA {
        lappend calls [list via [[$decoder getVia] getName] $index]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend calls [list tech_via [[$decoder getTechVia] getName] $index]
      } $::odb::dbWireDecoder_RECT {
        lappend calls [list rect {*}[lmap offset {0 1 2 3} { $wire getData [expr { $index + $offset }] }]]
      } $::odb::dbWireDecoder_ITERM {
        set term [$decoder getITerm]
        lappend calls [list iterm [[$term getInst] getName]/[[$term getMTerm] getName]]
      } $::odb::dbWireDecoder_BTERM {
        lappend calls [list bterm [[$decoder getBTerm] getName]]
      } $::odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        set ndr [$rule getNonDefaultRule]
        lappend calls [list rule [expr { $ndr eq "NULL" ? "" : [$ndr getName] }] [[$rule getLayer] getName]]
      } default {
        check_fail "wire opcode $code of [[$wire getNet] getName] is not read"
      }
  }
}

# {segments vias length}, from the path iterator, with each segment's length taken along
# its longer side
proc wire_shapes { wire } {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  set segments 0
  set vias 0
  set length 0
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $piece] } {
      set shape [$piece cget -shape]
      if { [$shape isVia] } {
        incr vias
      } else {
        incr segments
        incr length [expr { max([$shape getDX], [$shape getDY]) }]
      }
    }
  }
  return [list $segments $vias $length]
}

# listing of one database's clock network, written in a session of its own
# Every net that the timer finds from a clock's source through buffers, gates and muxes to
# the register clock pins, for every clock of the flow's constraints, clk_scan included.
# The nets that the trunk, zone, tree and balance steps name must all be among them.
set list_db [check_env CLOCK_WIRES_LIST_DB]
if { $list_db ne "" } {
  open_check_session $list_db [list $sdc] ""
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    set found [sta::find_clk_nets $clock]
    if { [llength $found] == 0 } {
      check_fail "[get_name $clock] reaches no net in [file tail $list_db]"
    }
    foreach net $found {
      dict set nets [$net getName] $net
    }
  }
  set named {trunk_* zone_* clock_split_* balance_* rx_balance_*}
  foreach net [$block getNets] {
    foreach pattern $named {
      if { [string match $pattern [$net getName]] && ![dict exists $nets [$net getName]] } {
        check_fail "[$net getName] is named as a clock net but no clock reaches it"
      }
    }
  }
  foreach inst [$block getInsts] {
    if { ![regexp {^(clkbuf_|balance_|clock_split_|rx_balance_)} [$inst getName]] } {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net ne "NULL" && ![$net isSpecial] && ![dict exists $nets [$net getName]] } {
        check_fail "[$net getName] on [$inst getName] is not in the clock network"
      }
    }
  }
  set out [open [check_env CLOCK_WIRES_LIST] w]
  foreach name [lsort [dict keys $nets]] {
    set net [dict get $nets $name]
    set wire [$net getWire]
    set ndr [$net getNonDefaultRule]
    set shapes {0 0 0}
    if { $wire ne "NULL" } {
      set shapes [wire_shapes $wire]
    }
    lassign $shapes segments vias length
    puts $out [list net $name [net_pins $net] [expr { $ndr eq "NULL" ? "" : [$ndr getName] }] \
      [llength [$net getSWires]] [expr { $wire ne "NULL" }] $segments $vias \
      [expr { $length / double([$block getDbUnitsPerMicron]) }]]
    if { $wire ne "NULL" } {
      foreach call [wire_calls $wire] {
        puts $out [list call {*}$call]
      }
    }
  }
  close $out
  puts "clock_wires: [dict size $nets] clock nets of [file tail $list_db] listed"
  exit 0
}

# comparison of the two listings
set before_db [check_env CLOCK_WIRES_BEFORE]
set after_db [check_env CLOCK_WIRES_AFTER]
set out_dir [check_env CLOCK_WIRES_OUT build/clock_wires]
foreach db [list $before_db $after_db] {
  if { $db eq "" || ![file exists $db] } {
    check_fail "no database '$db' (CLOCK_WIRES_BEFORE and CLOCK_WIRES_AFTER)"
  }
}
file mkdir $out_dir

# The two listings are written side by side, each in a session of its own.
proc start_listing { db listing log } {
  return [open "|env CLOCK_WIRES_LIST_DB=$db CLOCK_WIRES_LIST=$listing CLOCK_WIRES_SDC=$::sdc \
    openroad -exit -no_init -no_splash -threads 1 [info script] >& $log" w]
}

proc read_listing { db pipe listing log } {
  if { [catch { close $pipe }] } {
    check_fail "the listing of $db failed, see $log"
  }
  set nets {}
  set name ""
  set calls {}
  set file [open $listing]
  while { [gets $file line] >= 0 } {
    set kind [lindex $line 0]
    if { $kind eq "net" } {
      if { $name ne "" } {
        dict set nets $name calls $calls
      }
      lassign $line - name pins rule swires wired segments vias length
      dict set nets $name [dict create pins $pins rule $rule swires $swires wired $wired \
        segments $segments vias $vias length $length]
      set calls {}
    } elseif { $kind eq "call" && $name ne "" } {
      lappend calls [lrange $line 1 end]
    } else {
      check_fail "cannot read line '$line' of $listing"
    }
  }
  if { $name ne "" } {
    dict set nets $name calls $calls
  }
  close $file
  if { [dict size $nets] == 0 } {
    check_fail "$listing holds no clock net"
  }
  return $nets
}

set before_pipe [start_listing $before_db $out_dir/before.txt $out_dir/before.log]
set after_pipe [start_listing $after_db $out_dir/after.txt $out_dir/after.log]
set before [read_listing $before_db $before_pipe $out_dir/before.txt $out_dir/before.log]
set after [read_listing $after_db $after_pipe $out_dir/after.txt $out_dir/after.log]

set faults {}
dict for {name net} $before {
  if { [dict get $net wired] == 0 && [llength [dict get $net pins]] > 1 } {
    lappend faults "$name has no wiring in [file tail $before_db], which must be routed"
  }
  if { ![dict exists $after $name] } {
    lappend faults "$name is no clock net in [file tail $after_db]"
    continue
  }
  set changed [dict get $after $name]
  foreach {key what} {pins connections rule "non-default rule" swires "special wires" wired wiring calls "wire shapes and vias"} {
    if { [dict get $net $key] ne [dict get $changed $key] } {
      lappend faults "$name: $what changed"
    }
  }
}
dict for {name net} $after {
  if { ![dict exists $before $name] } {
    lappend faults "$name is a clock net in [file tail $after_db] only, on [join [lrange [dict get $net pins] 0 3]]"
  }
}

set report [open $out_dir/clock_wires.txt w]
foreach fault $faults {
  puts $report $fault
}
close $report
if { [llength $faults] > 0 } {
  foreach fault [lrange $faults 0 19] {
    puts "clock_wires: $fault"
  }
  check_fail "[llength $faults] differences in the clock network between [file tail [file dirname [file dirname $before_db]]] and [file tail [file dirname [file dirname $after_db]]], listed in $out_dir/clock_wires.txt"
}

set pins 0
set segments 0
set vias 0
set length 0.0
dict for {name net} $after {
  incr pins [llength [dict get $net pins]]
  incr segments [dict get $net segments]
  incr vias [dict get $net vias]
  set length [expr { $length + [dict get $net length] }]
}
puts [format "clock_wires: PASS: %d clock nets with %d pins, %d wire segments, %d vias and %.0f um of wire, the same in %s and %s" \
  [dict size $after] $pins $segments $vias $length $before_db $after_db]

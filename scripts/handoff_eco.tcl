set handoff_name handoff_eco
source [file join [file dirname [info script]] handoff_session.tcl]

set start_path [handoff_file HANDOFF_START]
set eco_path [handoff_file HANDOFF_DB]
set out [handoff_env HANDOFF_OUT]

# Each database is read into a database object of its own, so that both stay open.
proc open_block { path } {
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] } {
    handoff_fail "cannot read $path: $message"
  }
  set chip [$db getChip]
  if { $chip eq "NULL" || [$chip getBlock] eq "NULL" } {
    handoff_fail "$path holds no block"
  }
  return [$chip getBlock]
}
set start [open_block $start_path]
set eco [open_block $eco_path]
set dbu [$eco getDbUnitsPerMicron]
if { [$start getDbUnitsPerMicron] != $dbu } {
  handoff_fail "the databases have different units"
}

set faults {}
set cell_faults 0
proc fault { message { cells 0 } } {
  lappend ::faults $message
  incr ::cell_faults $cells
}

proc box_of { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_origin { inst } {
  set property [odb::dbStringProperty_find $inst spare_origin]
  return [expr { $property eq "NULL" ? "" : [$property getValue] }]
}

# outline
foreach {name getter} {die getDieArea core getCoreArea} {
  if { [box_of [$start $getter]] ne [box_of [$eco $getter]] } {
    fault "the $name area changed"
  }
}

# instances, by start name
# A spare that the ECO renames keeps its start name in the string property spare_origin.
set start_insts [dict create]
foreach inst [$start getInsts] {
  dict set start_insts [$inst getName] $inst
}
set counterpart [dict create]
set start_name_of [dict create]
set added {}
set renamed 0
foreach inst [$eco getInsts] {
  set name [$inst getName]
  set key $name
  if { ![dict exists $start_insts $name] } {
    set origin [spare_origin $inst]
    if { $origin ne "" } {
      set key $origin
    }
  }
  if { ![dict exists $start_insts $key] } {
    lappend added $name
    continue
  }
  if { [dict exists $counterpart $key] } {
    fault "[[dict get $counterpart $key] getName] and $name both stand for $key" 1
    continue
  }
  dict set counterpart $key $inst
  dict set start_name_of $name $key
  if { $key ne $name } {
    incr renamed
    if { ![regexp {^spare_[0-9]+_} $key] } {
      fault "$name is $key renamed, which is no spare" 1
    }
  }
}
foreach name $added {
  fault "instance $name was added" 1
}

set status_changes 0
dict for {name inst} $start_insts {
  if { ![dict exists $counterpart $name] } {
    fault "instance $name was removed" 1
    continue
  }
  set other [dict get $counterpart $name]
  set label [expr { [$other getName] eq $name ? $name : "[$other getName] ($name)" }]
  if { [[$inst getMaster] getName] ne [[$other getMaster] getName] } {
    fault "$label was resized from [[$inst getMaster] getName] to [[$other getMaster] getName]" 1
  }
  if { [$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient] } {
    lassign [$inst getLocation] x0 y0
    lassign [$other getLocation] x1 y1
    fault "$label moved from [um $x0], [um $y0] [$inst getOrient] to [um $x1], [um $y1] [$other getOrient]" 1
  }
  if { [$inst getPlacementStatus] ne [$other getPlacementStatus] } {
    incr status_changes
  }
}

# ports: names and pin shapes
proc port_shapes { block } {
  set ports [dict create]
  foreach term [$block getBTerms] {
    set shapes {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list wire [[$box getTechLayer] getName] {*}[box_of $box]]
      }
    }
    dict set ports [$term getName] [lsort $shapes]
  }
  return $ports
}
set start_ports [port_shapes $start]
set eco_ports [port_shapes $eco]
foreach name [lsort -unique [concat [dict keys $start_ports] [dict keys $eco_ports]]] {
  if { ![dict exists $eco_ports $name] } {
    fault "port $name was removed"
  } elseif { ![dict exists $start_ports $name] } {
    fault "port $name was added"
  } elseif { [dict get $start_ports $name] ne [dict get $eco_ports $name] } {
    fault "the pin shapes of port $name changed"
  }
}

# fill shapes
proc fill_shapes { block } {
  set shapes {}
  foreach fill [$block getFills] {
    lappend shapes [list wire [[$fill getTechLayer] getName] {*}[box_of [$fill getRect]]]
  }
  return [lsort $shapes]
}
set start_fill [fill_shapes $start]
set eco_fill [fill_shapes $eco]
if { $start_fill ne $eco_fill } {
  fault "the metal fill changed"
}

# Wire and via shapes of a net, special wiring included, one "wire LAYER box" or
# "via VIA box" a line in sorted order. Lines take far less memory than nested lists
# over two databases.
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]
proc net_shapes { net } {
  set shapes {}
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $::path_iterator begin $wire
    while { [$::path_iterator getNextPath $::wire_path] } {
      while { [$::path_iterator getNextShape $::path_shape] } {
        set shape [$::path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          lappend shapes "via [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        } else {
          lappend shapes "wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        lappend shapes "via [$via getName] [box_of $box]"
      } else {
        lappend shapes "wire [[$box getTechLayer] getName] [box_of $box]"
      }
    }
  }
  return [join [lsort $shapes] "\n"]
}

# pins of a net by start instance name, and whether the net is a clock or a supply
proc net_record { net names } {
  set pins {}
  set clock [expr { [$net getSigType] eq "CLOCK" }]
  foreach term [$net getITerms] {
    set name [[$term getInst] getName]
    if { [dict exists $names $name] } {
      set name [dict get $names $name]
    }
    set mterm [$term getMTerm]
    lappend pins "$name/[$mterm getName]"
    if { [$mterm getSigType] eq "CLOCK" } {
      set clock 1
    }
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  set supply [expr { [$net getSigType] in {POWER GROUND} || [$net isSpecial] }]
  return [list [join [lsort $pins] "\n"] $clock $supply]
}

set start_nets [dict create]
foreach net [$start getNets] {
  dict set start_nets [$net getName] [concat [net_record $net {}] [list [net_shapes $net]]]
}
set eco_nets [dict create]
foreach net [$eco getNets] {
  dict set eco_nets [$net getName] [concat [net_record $net $start_name_of] [list [net_shapes $net]]]
}

# items of list a that are not in list b
proc minus { a b } {
  set members [dict create]
  foreach item $b {
    dict set members $item 1
  }
  set result {}
  foreach item $a {
    if { ![dict exists $members $item] } {
      lappend result $item
    }
  }
  return $result
}

# the layers of a shape
set via_layers [dict create]
foreach via [[[$eco getDb] getTech] getVias] {
  dict set via_layers [$via getName] [lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]]
}
foreach block [list $start $eco] {
  foreach via [$block getVias] {
    dict set via_layers [$via getName] [lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]]
  }
}
proc shape_layers { shape } {
  lassign $shape type name
  if { $type eq "wire" } {
    return [list $name]
  }
  if { ![dict exists $::via_layers $name] } {
    handoff_fail "via $name is in neither database's technology or block"
  }
  return [dict get $::via_layers $name]
}

set layer_changes [dict create]
proc count_layers { shapes column net } {
  foreach shape $shapes {
    foreach layer [shape_layers $shape] {
      if { ![dict exists $::layer_changes $layer] } {
        dict set ::layer_changes $layer [list 0 0 {}]
      }
      lassign [dict get $::layer_changes $layer] removed added nets
      if { $column eq "removed" } {
        incr removed
      } else {
        incr added
      }
      if { $net ni $nets } {
        lappend nets $net
      }
      dict set ::layer_changes $layer [list $removed $added $nets]
    }
  }
}
count_layers [minus $start_fill $eco_fill] removed fill
count_layers [minus $eco_fill $start_fill] added fill
foreach name [dict keys $start_ports] {
  if { [dict exists $eco_ports $name] } {
    count_layers [minus [dict get $start_ports $name] [dict get $eco_ports $name]] removed "port $name"
    count_layers [minus [dict get $eco_ports $name] [dict get $start_ports $name]] added "port $name"
  }
}

# display name of a pin: its instance as named in the ECO database
proc shown { pin } {
  if { [regexp {^(.*)/([^/]+)$} $pin - name mterm] && [dict exists $::counterpart $name] } {
    return "[[dict get $::counterpart $name] getName]/$mterm"
  }
  return $pin
}

# a net's pins for the table, or their count where there are many
proc pin_list { pins } {
  if { [llength $pins] > 12 } {
    return "[llength $pins] pins"
  }
  return [join [lmap pin $pins { shown $pin }]]
}

# nets
set net_rows {}
set special_rows {}
set connected 0
set rerouted 0
set moved_pins [dict create]
foreach name [lsort -dictionary -unique [concat [dict keys $start_nets] [dict keys $eco_nets]]] {
  set before [expr { [dict exists $start_nets $name] ? [dict get $start_nets $name] : {{} 0 0 {}} }]
  set after [expr { [dict exists $eco_nets $name] ? [dict get $eco_nets $name] : {{} 0 0 {}} }]
  lassign $before pins_before clock_before supply_before shapes_before
  lassign $after pins_after clock_after supply_after shapes_after
  if { $pins_before eq $pins_after && $shapes_before eq $shapes_after } {
    continue
  }
  foreach item {pins_before pins_after shapes_before shapes_after} {
    set $item [split [set $item] "\n"]
  }
  set pins_added [minus $pins_after $pins_before]
  set pins_removed [minus $pins_before $pins_after]
  set wires_differ [expr { $shapes_before ne $shapes_after }]
  foreach pin $pins_removed {
    dict set moved_pins $pin before $name
  }
  foreach pin $pins_added {
    dict set moved_pins $pin after $name
  }

  if { ![dict exists $start_nets $name] } {
    set change added
  } elseif { ![dict exists $eco_nets $name] } {
    set change removed
  } elseif { [llength $pins_added] && [llength $pins_removed] } {
    set change "connected and disconnected"
  } elseif { [llength $pins_added] } {
    set change connected
  } elseif { [llength $pins_removed] } {
    set change disconnected
  } else {
    set change "pins unchanged"
  }
  if { [llength $pins_added] || [llength $pins_removed] } {
    incr connected
  }

  set layers {}
  set wiring unchanged
  if { $wires_differ } {
    incr rerouted
    set removed [minus $shapes_before $shapes_after]
    set new [minus $shapes_after $shapes_before]
    count_layers $removed removed $name
    count_layers $new added $name
    foreach shape [concat $removed $new] {
      lappend layers {*}[shape_layers $shape]
    }
    set layers [lsort -unique $layers]
    if { ![llength $shapes_before] } {
      set wiring routed
    } elseif { ![llength $shapes_after] } {
      set wiring "wires removed"
    } else {
      set wiring "routed again"
    }
  }

  lappend net_rows [list $name $change [pin_list $pins_added] [pin_list $pins_removed] $wiring [join $layers ", "]]
  set kinds {}
  if { $clock_before || $clock_after } {
    lappend kinds clock
  }
  if { $supply_before || $supply_after } {
    lappend kinds supply
  }
  if { [llength $kinds] } {
    lappend special_rows [list $name [join $kinds " and "] $change $wiring]
    fault "[join $kinds { and }] net $name changed: $change, [expr { $wiring eq "unchanged" ? "wires unchanged" : $wiring }]"
  }
}

# pins that changed net
set pin_rows {}
foreach pin [lsort -dictionary [dict keys $moved_pins]] {
  set moves [dict get $moved_pins $pin]
  set before [expr { [dict exists $moves before] ? [dict get $moves before] : "none" }]
  set after [expr { [dict exists $moves after] ? [dict get $moves after] : "none" }]
  regexp {^(.*)/([^/]+)$} [shown $pin] - instance mterm
  lappend pin_rows [list $instance $mterm $before $after]
}

# spare cells used: spares whose pins changed net, or that were renamed
set touched [lsort -unique [lmap row $pin_rows { lindex $row 0 }]]
set spare_rows {}
set spare_groups {}
foreach inst [$eco getInsts] {
  set name [$inst getName]
  set key [expr { [dict exists $start_name_of $name] ? [dict get $start_name_of $name] : $name }]
  if { ![regexp {^spare_([0-9]+)_} $key - group] || [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    continue
  }
  if { $name ni $touched && $key eq $name } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend spare_rows [list $name $key [[$inst getMaster] getName] $group "[um $x], [um $y]"]
  lappend spare_groups [scan $group %d]
}
set spare_rows [lsort -dictionary -index 1 $spare_rows]
set spare_groups [lsort -integer -unique $spare_groups]

set layer_rows {}
foreach layer [lsort -dictionary [dict keys $layer_changes]] {
  lassign [dict get $layer_changes $layer] removed added nets
  lappend layer_rows [list $layer $removed $added [llength $nets]]
}

# view
set file [open $out w]
puts $file ".. generated by scripts/handoff_eco.tcl from $eco_path against $start_path"
puts $file ".. sites in um, pins by the instance names of the ECO database"
puts $file ""
if { [llength $faults] } {
  puts $file [table "Faults" {fault} [lmap message $faults { list $message }]]
}
set summary [list \
  [list "instances in both databases" [dict size $counterpart]] \
  [list "instances renamed" $renamed] \
  [list "spare cells used" [llength $spare_rows]] \
  [list "pins moved to another net" [llength $pin_rows]] \
  [list "nets connected or disconnected" $connected] \
  [list "nets routed again" $rerouted] \
  [list "clock and supply nets changed" [llength $special_rows]] \
  [list "layers with changed shapes" [llength $layer_rows]]]
puts $file [table "Summary" {item count} $summary]
if { ![llength $net_rows] && ![llength $faults] && !$renamed } {
  puts $file "The two databases hold the same cells, connections and wires, so the ECO database\nchanges nothing.\n"
}
if { [llength $spare_rows] } {
  puts $file [table "Spare cells used" {instance spare cell group site_um} $spare_rows]
}
if { [llength $pin_rows] } {
  puts $file [table "Pins moved to another net" {instance pin net_before net_after} $pin_rows]
}
if { [llength $net_rows] } {
  puts $file [table "Nets changed" {net change pins_added pins_removed wiring layers} [lmap row $net_rows {
    lassign $row name change added removed wiring layers
    list $name $change $added $removed $wiring $layers
  }]]
}
if { [llength $special_rows] } {
  puts $file [table "Clock and supply nets changed" {net kind pins wiring} $special_rows]
} else {
  puts $file "No clock or supply net is among the changed nets.\n"
}
if { [llength $layer_rows] } {
  puts $file [table "Layers with changed shapes" {layer shapes_removed shapes_added nets} $layer_rows]
} else {
  puts $file "No wire, via, pin or fill shape differs on any layer.\n"
}
if { !$cell_faults } {
  puts $file "Every one of the [dict size $counterpart] instances, fill cells included, has the same cell,\nlocation and orientation in both databases, and none was added or removed.\n"
}
if { $status_changes } {
  puts $file "$status_changes instances have another placement status in the ECO database.\n"
}
close $file

foreach message [lrange $faults 0 19] {
  puts "handoff_eco: FAIL: $message"
}
if { [llength $faults] } {
  puts "handoff_eco: FAIL: [llength $faults] fault[expr { [llength $faults] > 1 ? "s" : "" }]; wrote $out"
  exit 1
}
if { ![llength $net_rows] && !$renamed } {
  puts "handoff_eco: PASS: no change; wrote $out"
} else {
  puts "handoff_eco: PASS: [llength $spare_rows] spare cells used[expr { [llength $spare_groups] ? " (group[expr { [llength $spare_groups] > 1 ? "s" : "" }] [join $spare_groups {, }])" : "" }],\
    [llength $pin_rows] pins moved, $connected nets connected or disconnected, $rerouted routed again, no clock or supply net,\
    layers [expr { [llength $layer_rows] ? [join [lmap row $layer_rows { lindex $row 0 }] {, }] : "none" }]; wrote $out"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_work $::env(ECO_WORK)
file mkdir $eco_work

# extracted parasitics for every corner
# SIGNOFF_PARASITICS names the folder of the sign-off run's extraction, one CORNER_*.spef
# a corner. Without it the flow's own extraction stands in for both corners.
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if { [env_var_exists_and_non_empty SIGNOFF_PARASITICS] } {
    set spef [glob $::env(SIGNOFF_PARASITICS)/${corner}_*.spef]
  }
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout

# Nets that the flow's detailed router left with a violation (ROUTE_DRC_REPORT, the first
# round only; the second round's input was routed and checked by the first)
proc route_drc_nets { block } {
  if { ![env_var_exists_and_non_empty ROUTE_DRC_REPORT] } {
    return {}
  }
  set names {}
  set report [open $::env(ROUTE_DRC_REPORT)]
  foreach line [split [read $report] "\n"] {
    if { ![regexp {^\s*srcs:} $line] } {
      continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend names $name
      }
    }
  }
  close $report
  return [lsort -unique $names]
}

# Nets whose loads, antenna diodes left out, exceed the library's fanout limit of 8
# (default_max_fanout). The timer counts a diode as a load; the sign-off command counts it
# as capacitance only.
proc fanout_misses { block } {
  set misses {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set loads 0
    foreach term [$net getITerms] {
      if { [$term isInputSignal] && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp" } {
        incr loads
      }
    }
    if { $loads > 8 } {
      lappend misses [$net getName]
    }
  }
  return $misses
}

# A round leaves a database that meets its targets at its sign-off extraction as it is:
# setup and hold slack at least 0 at both corners, no slew or capacitance over its limit, no
# net over the fanout limit and no net with a routing violation. The repair's margins would
# otherwise change paths that meet timing, and it reads the new wires by estimate: in run
# 041 the first round's database read +0.08 ns setup and +0.03 ns hold at sign-off, and the
# second round split a net whose 8 loads and antenna diode its timer counted over the
# fanout limit, with a buffer whose wire read 0.32 ns worse once routed (setup -0.139 ns).
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set fanout_nets {}
if { [sta::max_fanout_violation_count] > 0 } {
  set fanout_nets [fanout_misses $block]
}
set drc_nets [route_drc_nets $block]
puts [format "eco: input setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses, %d nets over the fanout limit without diodes, %d nets with routing violations" \
  [sta::time_sta_ui $setup_worst] [sta::time_sta_ui $hold_worst] $slew_misses $cap_misses [llength $fanout_nets] [llength $drc_nets]]
if { $setup_worst >= 0 && $hold_worst >= 0 && $slew_misses == 0 && $cap_misses == 0 && [llength $fanout_nets] == 0 && [llength $drc_nets] == 0 } {
  puts "eco: the input meets every target; the round changes nothing"
  write_db $eco_work/edited.odb
  write_sdc -no_timestamp $eco_work/edited.sdc
  set file [open $eco_work/unchanged.txt w]
  puts $file "the input meets every target at its sign-off extraction"
  close $file
  exit 0
}
file delete $eco_work/unchanged.txt

# master, place, orientation and pin nets of an instance
proc instance_state { inst } {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend state [[$term getMTerm] getName] [$net getName]
    }
  }
  return $state
}

# Nets whose pins changed or moved since the snapshot: every net of an instance that is
# new, removed, resized or moved, and the old and new net of a pin that changed nets on an
# instance that stayed, such as a register whose data pin takes a hold buffer.
proc changed_nets { block before } {
  set nets {}
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set state [instance_state $inst]
    if { ![dict exists $before $name] } {
      foreach {- net} [lrange $state 4 end] {
        dict set nets $net 1
      }
      continue
    }
    set old [dict get $before $name]
    if { $old eq $state } {
      continue
    }
    if { [lrange $old 0 3] ne [lrange $state 0 3] } {
      foreach {- net} [concat [lrange $old 4 end] [lrange $state 4 end]] {
        dict set nets $net 1
      }
      continue
    }
    set old_pins [dict create {*}[lrange $old 4 end]]
    set pins [dict create {*}[lrange $state 4 end]]
    foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $pins]]] {
      set old_net [expr { [dict exists $old_pins $pin] ? [dict get $old_pins $pin] : "" }]
      set net [expr { [dict exists $pins $pin] ? [dict get $pins $pin] : "" }]
      if { $old_net ne $net } {
        foreach name [list $old_net $net] {
          if { $name ne "" } {
            dict set nets $name 1
          }
        }
      }
    }
  }
  dict for {name state} $before {
    if { ![dict exists $present $name] } {
      foreach {- net} [lrange $state 4 end] {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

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

# clock network held
# After detailed routing no clock net is split, resized, buffered or routed again. Routed
# again from their global routes, the trunk and zone feeds moved the arrivals that hold
# repair had seen (run 029), and kept while their neighbours were routed again, eight of
# them were broken (run 019). Every net from the clock ports through buffers, gates and
# muxes to the register clock pins is held against repair, with every cell whose inputs
# are all on such nets.
set clock_nets {}
foreach clock [all_clocks] {
  foreach net [sta::find_clk_nets $clock] {
    dict set clock_nets [$net getName] $net
  }
}
if { [dict size $clock_nets] == 0 } {
  error "eco: the timer finds no clock net"
}
set clock_pins {}
set clock_cells {}
set freed_nets {}
dict for {name net} $clock_nets {
  dict set clock_pins $name [net_pins $net]
  if { ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend freed_nets $net
  }
  foreach term [$net getITerms] {
    dict set clock_cells [[$term getInst] getName] [[[$term getInst] getMaster] getName]
  }
}

# A cell with a data input on it (a register, an SRAM, a gate's enable, a mux's select)
# stays free, because a do-not-touch cell stops the repair when it buffers one of that
# cell's input nets (RSZ-3006). What the repair does to such a cell is undone below.
set freed_cells {}
dict for {name master} $clock_cells {
  set inst [$block findInst $name]
  if { [$inst isDoNotTouch] } {
    continue
  }
  set clock_inputs 1
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { [$term isInputSignal] && $net ne "NULL" && ![dict exists $clock_nets [$net getName]] } {
      set clock_inputs 0
      break
    }
  }
  if { $clock_inputs } {
    $inst setDoNotTouch 1
    lappend freed_cells $inst
  }
}
puts "eco: [dict size $clock_nets] clock nets held, [dict size $clock_cells] cells on them, [llength $freed_cells] of them marked do not touch"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

# Plain fill goes and decap stays, because decap placed now, against the routed Metal1,
# would break M1.b. The repair's cells take the sites that the fill held.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
    odb::dbInst_destroy $inst
  }
}

# The hold round (ECO_HOLD_ONLY) repairs hold alone on the first round's database, against
# that database's sign-off extraction.
set hold_only [expr { [env_var_exists_and_non_empty ECO_HOLD_ONLY] && $::env(ECO_HOLD_ONLY) }]

# The detailed router takes some nets around the SRAMs, whose obstructions reach Metal4,
# far beyond the length that global routing and its repair saw. Slew, capacitance and
# setup are repaired once more against the extracted parasitics, with a margin for the
# difference between the estimate of the new wires and their extraction.
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
# The repair sizes the buffers that it adds with wire-load estimates (EST-0027), which see
# no wire: in run 020 it split a decoder net over the fanout limit with an sg13g2_buf_1
# that then drove 184 fF of routed load in 1.04 ns, on each of the 8 setup misses
# (-0.65 ns), and with buf_1 and buf_2 left out it took the delay cell
# sg13g2_dlygate4sd3_1 for the same net (1.47 ns, run 021). For slew, fanout and setup
# repair the two weakest buffers and the delay cells are left out of its choice; hold
# repair gets the delay cells back.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}

# Registers, latches and clock gates keep their masters, so that each clock pin stays where
# its clock wire ends. With their other sizes barred, the repair buffers a register's
# output instead of sizing the register up, and the slack that it reports holds for the
# masters that stay. Sized up and given its master back afterwards, a register in run
# 035's round drove 328.7 fF against 300.
set sequential_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isSequential] && ![$master isBlock] } {
      lappend sequential_masters [$master getName]
    }
  }
}
set_dont_use $sequential_masters

# The margin covers the difference between the estimate of the new wires and their
# extraction, which was 0.13 ns in run 036's round (+0.16 against +0.027 ns) and 0.17 ns
# in run 037's (+0.15 against -0.017 ns at a decoder metric register).
if { !$hold_only } {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  source flow/slew_buffers.tcl
  repair_timing -setup -setup_margin 0.25 -repair_tns 100 -verbose
}
unset_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin 0.05 -verbose

# Every cell on a clock net keeps its master, so that its clock pin stays where the clock
# wire ends. A register that setup repair sized up gets its master back.
set restored 0
dict for {name master} $clock_cells {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "eco: the repair removed $name, a cell on a clock net"
  }
  if { [[$inst getMaster] getName] ne $master } {
    puts "eco: $name is given its master $master back from [[$inst getMaster] getName]"
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
puts "eco: $restored cells on clock nets given their masters back"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# Cells other than those given are locked, so that only new and resized cells move and
# the routing of their neighbours stays valid.
proc legalize { block movable } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# cells that are new, resized or moved since the snapshot
proc placed_changes { block before } {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    if { ![dict exists $before $name] || [lrange [dict get $before $name] 0 3] ne [lrange [instance_state $inst] 0 3] } {
      dict set cells $name 1
    }
  }
  return $cells
}

proc clear_wires { block names } {
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

proc check_clock_nets { block touched } {
  set changes {}
  foreach name $touched {
    if { [dict exists $::clock_nets $name] } {
      lappend changes $name
    }
  }
  dict for {name pins} $::clock_pins {
    set net [$block findNet $name]
    if { $net eq "NULL" || [net_pins $net] ne $pins || ([llength $pins] > 1 && [$net getWire] eq "NULL") } {
      lappend changes $name
    }
  }
  set changes [lsort -unique $changes]
  if { [llength $changes] > 0 } {
    error "eco: [llength $changes] clock nets changed or lost their wiring: [lrange $changes 0 9]"
  }
}

legalize $block [placed_changes $block $before]
check_placement -verbose
set touched [changed_nets $block $before]

# Nets that the flow's detailed router left with a violation are routed again as well,
# unless they carry a clock.
foreach name $drc_nets {
  if { [dict exists $clock_nets $name] } {
    puts "eco: $name keeps its wiring and its violation, since it carries a clock"
    continue
  }
  lappend touched $name
}
check_clock_nets $block $touched
set touched [lsort -unique $touched]
puts "eco: [llength $touched] nets changed, [clear_wires $block $touched] routed nets cleared"

# Global routing stays out of this session. Its incremental end cleared the wiring of
# untouched nets beside the new cells, a clock leaf among them, and the antenna repair
# then drew global routes in their place.

# Shapes on Metal1 and Metal2, and vias from them, as {xMin yMin xMax yMax}
proc low_shapes { wire } {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $piece] } {
      set shape [$piece cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [[$shape getVia] getTechVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if { $layer in {Metal1 Metal2} } {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# Boxes of the binned shapes that overlap x1 to x2 (widened by margin) and y1 to y2
proc shapes_over { bins x1 y1 x2 y2 margin } {
  set bin $::low_bin
  set found {}
  for { set x [expr { ($x1 - $margin) / $bin }] } { $x <= ($x2 + $margin) / $bin } { incr x } {
    for { set y [expr { $y1 / $bin }] } { $y <= $y2 / $bin } { incr y } {
      if { ![dict exists $bins $x,$y] } {
        continue
      }
      foreach box [dict get $bins $x,$y] {
        lassign $box bx1 by1 bx2 by2
        if { $bx2 > $x1 - $margin && $bx1 < $x2 + $margin && $by2 > $y1 && $by1 < $y2 } {
          lappend found $box
        }
      }
    }
  }
  return [lsort -unique $found]
}

# new cells off every wire
# A new cell placed where fill stood lies under the wires that were routed over the fill,
# its pins can be reached only through them, and every net over it would have to be routed
# again round it. Each such cell is moved to free sites by blockages over the sites that
# low wires cover in a window round it, 10 um at first and twice as wide in each pass.
# Resized cells stay, unless a clock wire lies over one: in a trial a resized nand2_2 had
# its new pin under a clock leaf's Metal2, and neither a blockage nor a new route of its
# net took the short away. Such a cell is moved as a new cell is.
set start [clock seconds]
set dbu [$block getDbUnitsPerMicron]
set low_bin [expr { 10 * $dbu }]
set low_bins {}
set clock_bins {}
set low_count 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } {
    continue
  }
  set clock [dict exists $clock_nets [$net getName]]
  foreach box [low_shapes $wire] {
    lassign $box x1 y1 x2 y2
    for { set x [expr { $x1 / $low_bin }] } { $x <= $x2 / $low_bin } { incr x } {
      for { set y [expr { $y1 / $low_bin }] } { $y <= $y2 / $low_bin } { incr y } {
        dict lappend low_bins $x,$y $box
        if { $clock } {
          dict lappend clock_bins $x,$y $box
        }
      }
    }
    incr low_count
  }
}
puts "eco: $low_count Metal1 and Metal2 shapes read in [expr { [clock seconds] - $start }] s"

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [$box yMax]
}
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] && ![[$inst getMaster] isFiller] } {
    lappend new_cells $inst
  }
}
# Metal1 spacing is 0.18 um, so a wire that ends closer than 0.2 um beside a cell counts.
set side [expr { $dbu / 5 }]
dict for {name -} [placed_changes $block $before] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if { [dict exists $before $name] && [llength [shapes_over $clock_bins [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side]] > 0 } {
    puts "eco: $name, resized or moved, lies under a clock wire and is moved"
    lappend new_cells $inst
  }
}

set blockages {}
for { set pass 1 } { $pass <= 8 } { incr pass } {
  set covered {}
  foreach inst $new_cells {
    set box [$inst getBBox]
    set over [shapes_over $low_bins [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side]
    if { [llength $over] > 0 } {
      dict set covered [$inst getName] [llength $over]
    }
  }
  if { [dict size $covered] == 0 } {
    break
  }
  puts "eco: pass $pass, [dict size $covered] of [llength $new_cells] new cells under wires: $covered"
  if { $pass == 8 } {
    error "eco: [dict size $covered] new cells remain under wires"
  }
  set reach [expr { 10 * (1 << ($pass - 1)) * $dbu }]
  dict for {name -} $covered {
    set box [[$block findInst $name] getBBox]
    set wx1 [expr { [$box xMin] - $reach }]
    set wx2 [expr { [$box xMax] + $reach }]
    set wy1 [expr { [$box yMin] - $reach / 2 }]
    set wy2 [expr { [$box yMax] + $reach / 2 }]
    dict for {ry1 ry2} $rows {
      if { $ry2 <= $wy1 || $ry1 >= $wy2 } {
        continue
      }
      set spans {}
      foreach shape [shapes_over $low_bins $wx1 $ry1 $wx2 $ry2 $side] {
        lassign $shape sx1 - sx2 -
        lappend spans [list [expr { max($sx1 - $side, $wx1) }] [expr { min($sx2 + $side, $wx2) }]]
      }
      set merged {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span sx1 sx2
        if { [llength $merged] > 0 && $sx1 <= [lindex $merged end 1] } {
          lset merged end 1 [expr { max($sx2, [lindex $merged end 1]) }]
        } else {
          lappend merged $span
        }
      }
      foreach span $merged {
        lassign $span sx1 sx2
        lappend blockages [odb::dbBlockage_create $block $sx1 $ry1 $sx2 $ry2]
      }
    }
  }
  legalize $block $covered
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "eco: new cells clear of wires after [expr { $pass - 1 }] passes, [llength $blockages] blockages, [expr { [clock seconds] - $start }] s"
check_placement -verbose
lappend touched {*}[changed_nets $block $before]
set touched [lsort -unique $touched]
check_clock_nets $block $touched
clear_wires $block $touched

# changed cells for flow/held_route.py and flow/splice_faults.py: new, resized or moved
# (placed), or with pins on other nets (pins, with the names of those pins)
set placed [placed_changes $block $before]
set cells [open $eco_work/changed_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    if { ![[$inst getMaster] isFiller] } {
      puts $cells "$name new"
    }
    continue
  }
  set old [dict get $before $name]
  if { [dict exists $placed $name] } {
    puts $cells "$name placed"
  } elseif { $old ne [instance_state $inst] } {
    set old_pins [dict create {*}[lrange $old 4 end]]
    set pins {}
    foreach {pin net} [lrange [instance_state $inst] 4 end] {
      if { ![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net } {
        lappend pins $pin
      }
    }
    dict for {pin net} $old_pins {
      if { [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL" } {
        lappend pins $pin
      }
    }
    puts $cells "$name pins [join [lsort -unique $pins]]"
  }
}
close $cells
set file [open $eco_work/touched.txt w]
foreach name $touched {
  if { [$block findNet $name] ne "NULL" } {
    puts $file $name
  }
}
close $file
set file [open $eco_work/fill_cells.txt w]
puts $file $::env(FILL_CELLS)
close $file
set file [open $eco_work/clock_nets.txt w]
puts $file [join [lsort [dict keys $clock_nets]] "\n"]
close $file
puts "eco: [llength $touched] nets to route, [dict size $placed] cells placed"

# global_connect skips a cell marked do not touch, and run 018's zone roots were left
# without supplies that way, so those cells are freed for it. Plain fill goes in after
# the splice, so that the routing session can place diodes.
source flow/rail_trim.tcl
set kept {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $freed_nets {
  $net setDoNotTouch 0
}
foreach inst $freed_cells {
  $inst setDoNotTouch 0
}
check_placement -verbose

# The changed nets are routed in a session of their own (flow/eco_route.sh) and spliced
# into this database.
write_db $eco_work/edited.odb
write_def $eco_work/edited.def
write_sdc -no_timestamp $eco_work/edited.sdc

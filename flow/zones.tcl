# clock zones
# A channel or pocket closed on three sides by SRAMs opens on one side only, because no
# vertical signal layer crosses an SRAM. The tree builder does not see that and joins
# registers on both sides of an SRAM under one buffer, whose net then runs round the SRAM's
# end (0.47 ns on one capture net, run 018). The registers of each such zone therefore get
# a tree of their own, rooted at the zone's mouth and fed by a buffer beside their region's
# gate, both placed here and left alone by repair like the trunk. The feed hangs on the gate
# output only while the tree is built; flow/zone_feed.tcl then moves it to the gated
# buffer's output, because three loads on the single-strength gate cost it 0.2 ns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set zone_gap [expr { 200 * $dbu }]
set zone_apron [expr { 60 * $dbu }]
set zone_min_sinks 8

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# zones between two SRAMs that overlap in x, with a pin edge into the gap, closed at the
# core's west or east edge
set zones {}
foreach lower_inst $macros {
  foreach upper_inst $macros {
    if { $lower_inst eq $upper_inst } {
      continue
    }
    if { [$lower_inst getOrient] ne "MX" && [$upper_inst getOrient] ne "R0" } {
      continue
    }
    set lower [$lower_inst getBBox]
    set upper [$upper_inst getBBox]
    set left [expr { max([$lower xMin], [$upper xMin]) }]
    set right [expr { min([$lower xMax], [$upper xMax]) }]
    set bottom [$lower yMax]
    set top [$upper yMin]
    if { $right <= $left || $top <= $bottom || $top - $bottom > $zone_gap } {
      continue
    }
    # Registers that the legalizer pushes just out of the mouth belong to the zone too.
    if { $left <= [$core xMin] + $dbu } {
      set mouth_x [expr { $right + 10 * $dbu }]
      set right [expr { $right + $zone_apron }]
    } elseif { $right >= [$core xMax] - $dbu } {
      set mouth_x [expr { $left - 10 * $dbu }]
      set left [expr { $left - $zone_apron }]
    } else {
      continue
    }
    lappend zones [list $left $bottom $right $top $mouth_x [expr { ($bottom + $top) / 2 }]]
  }
}

# A zone's number is its place among the zones, by its mouth from west to east and then from
# south to north, so that a zone root keeps its name, and its offset in
# flow/balance_offsets.tcl, whichever regions have registers in it.
set zones [lsort -command { apply { { a b } {
  foreach index {4 5} {
    if { [lindex $a $index] != [lindex $b $index] } {
      return [expr { [lindex $a $index] < [lindex $b $index] ? -1 : 1 }]
    }
  }
  return 0
} } } $zones]

# registers of each region's tree inside a zone move to the zone's net
set zone_nets {}
set ::clock_zones {}
foreach region {search capture demod decoder} {
  set gate [$block findInst u_gate_${region}.u_cell]
  set tree [[[$block findInst trunk_${region}_gated] findITerm X] getNet]
  set zone_index -1
  foreach zone $zones {
    incr zone_index
    lassign $zone left bottom right top mouth_x mouth_y
    set sinks {}
    foreach term [$tree getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      lassign [[$term getInst] getLocation] x y
      if { $x >= $left && $x < $right && $y >= $bottom && $y < $top } {
        lappend sinks $term
      }
    }
    if { [llength $sinks] < $zone_min_sinks } {
      continue
    }

    set name zone_${region}_$zone_index
    set feed [trunk_net ${name}_feed]
    set net [odb::dbNet_create $block [$tree getName]_$name]
    set box [$gate getBBox]
    trunk_buffer ${name}_0 [expr { [$box xMin] - 40 * $dbu }] [expr { [$box yMin] - 2 * round(3.78 * $dbu) }] \
      [[$gate findITerm GCLK] getNet] $feed
    trunk_buffer ${name}_1 $mouth_x $mouth_y $feed $net
    foreach term $sinks {
      $term disconnect
      $term connect $net
    }
    lappend zone_nets [$net getName]
    lappend ::clock_zones [list $left $bottom $right $top [$net getName]]
    puts [format "zones: %s, %d registers of %s from (%.2f %.2f) to (%.2f %.2f), mouth at (%.2f %.2f)" $name \
      [llength $sinks] $region [expr { double($left) / $dbu }] [expr { double($bottom) / $dbu }] \
      [expr { double($right) / $dbu }] [expr { double($top) / $dbu }] \
      [expr { double($mouth_x) / $dbu }] [expr { double($mouth_y) / $dbu }]]
  }
}

# Supplies are joined first, because global_connect skips a cell that is marked do not touch.
global_connect
foreach inst [$block getInsts] {
  if { [string match zone_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match zone_*_feed [$net getName]] } {
    $net setDoNotTouch 1
  }
}

# the tree builder works below the zone roots too
set arguments $::env(CTS_ARGS)
set index [expr { [lsearch -exact $arguments -clk_nets] + 1 }]
lset arguments $index [concat [lindex $arguments $index] $zone_nets]
set ::env(CTS_ARGS) $arguments

# metal revision ties
# The four ties of the metal revision stand fixed (FIRM) in one row against the spare group
# nearest to the read logic that they drive, since every group holds an sg13g2_tiehi. A
# metal-only change then sets a bit by moving its net to that tie of the other level. They
# are placed after global placement, because at the floorplan stage neither the read logic
# nor the AXI pins have a place yet.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ties [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_tielo" \
      && [regexp {^u_reg_file\.g_metal_revision\\?\[([0-9]+)\\?\]\.u_bit\.u_cell$} [$inst getName] - bit] } {
    dict set ties $bit $inst
  }
}
if { [lsort -integer [dict keys $ties]] ne {0 1 2 3} } {
  error "revision_ties: found metal revision ties for bits [lsort -integer [dict keys $ties]], expected 0 to 3"
}

# read logic centroid
set x 0
set y 0
set loads 0
dict for {bit tie} $ties {
  if { ![$tie isDoNotTouch] } {
    error "revision_ties: [$tie getName] is not do-not-touch"
  }
  foreach term [[[$tie findITerm L_LO] getNet] getITerms] {
    if { [$term getInst] eq $tie } {
      continue
    }
    set box [[$term getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
    incr loads
  }
}
if { $loads == 0 } {
  error "revision_ties: the ties drive nothing"
}
set read_x [expr { $x / $loads }]
set read_y [expr { $y / $loads }]

# spare groups with their tiehi, and fixed obstacles
set groups [dict create]
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [regexp {^spare_([0-9]+)_} [$inst getName] - group] } {
    if { [dict exists $groups $group] } {
      lassign [dict get $groups $group] x0 y0 x1 y1 tiehi
      set rect [list [expr { min($x0, [lindex $rect 0]) }] [expr { min($y0, [lindex $rect 1]) }] \
        [expr { max($x1, [lindex $rect 2]) }] [expr { max($y1, [lindex $rect 3]) }] $tiehi]
    } else {
      lappend rect 0
    }
    if { [[$inst getMaster] getName] eq "sg13g2_tiehi" } {
      lset rect 4 1
    }
    dict set groups $group $rect
  } elseif { [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock] } {
    lappend obstacles $rect
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {group rect} $groups {
  lappend obstacles [lrange $rect 0 3]
}

set nearest ""
dict for {group rect} $groups {
  lassign $rect x0 y0 x1 y1 tiehi
  set distance [expr { abs(($x0 + $x1) / 2 - $read_x) + abs(($y0 + $y1) / 2 - $read_y) }]
  if { $tiehi && ($nearest eq "" || $distance < [lindex $nearest 1]) } {
    set nearest [list $group $distance]
  }
}
if { $nearest eq "" } {
  error "revision_ties: no spare group holds an sg13g2_tiehi"
}
set group [lindex $nearest 0]
lassign [dict get $groups $group] group_left group_bottom group_right group_top

# strip of four ties against the group, the free one nearest the read logic first
set tie_width [[[dict get $ties 0] getMaster] getWidth]
set strip [expr { 4 * $tie_width }]
set row_height [[[dict get $ties 0] getMaster] getHeight]
set candidates {}
foreach { left bottom } [list \
    [expr { $group_left - $strip }] $group_bottom [expr { $group_left - $strip }] [expr { $group_bottom + $row_height }] \
    $group_right $group_bottom $group_right [expr { $group_bottom + $row_height }] \
    $group_left [expr { $group_bottom - $row_height }] [expr { $group_right - $strip }] [expr { $group_bottom - $row_height }] \
    $group_left $group_top [expr { $group_right - $strip }] $group_top] {
  set distance [expr { abs($left + $strip / 2 - $read_x) + abs($bottom + $row_height / 2 - $read_y) }]
  lappend candidates [list $distance $left $bottom]
}
set site ""
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate - left bottom
  set right [expr { $left + $strip }]
  set top [expr { $bottom + $row_height }]
  set orient ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $bottom && [$box xMin] <= $left && [$box xMax] >= $right } {
      set orient [$row getOrient]
    }
  }
  if { $orient eq "" } {
    continue
  }
  set free 1
  foreach rect $obstacles {
    lassign $rect x0 y0 x1 y1
    if { $left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0 } {
      set free 0
      break
    }
  }
  if { $free } {
    set site [list $left $bottom $orient]
    break
  }
}
if { $site eq "" } {
  error "revision_ties: no free row beside spare group $group"
}

# ties in bit order, supplies first, since global_connect skips a cell marked do not touch
lassign $site left bottom orient
foreach bit {0 1 2 3} {
  set tie [dict get $ties $bit]
  $tie setOrient $orient
  $tie setLocation [expr { $left + $bit * $tie_width }] $bottom
  $tie setPlacementStatus FIRM
  $tie setDoNotTouch 0
}
global_connect
foreach bit {0 1 2 3} {
  [dict get $ties $bit] setDoNotTouch 1
}
puts [format "revision_ties: ties at %.2f, %.2f um beside spare group %s, %.1f um from the centroid of their %d loads" \
  [expr { double($left) / $dbu }] [expr { double($bottom) / $dbu }] $group \
  [expr { double(abs($left + $strip / 2 - $read_x) + abs($bottom + $row_height / 2 - $read_y)) / $dbu }] $loads]

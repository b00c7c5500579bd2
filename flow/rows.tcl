# Rows stop 10 um short of every SRAM, so that no cell blocks a pin edge.
# cut_rows leaves a row whole when a cell is already placed in it (ODB-0386), and the
# result_out registers stand at the east pins from flow/pins.tcl on: in run 019 the 57 rows
# beside them ran across the capture bank 3 SRAM, with their Metal1 rails. The placed
# cells are lifted for the cut and put back where they were.
set lifted {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst isPlaced] } {
    lappend lifted [list $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    $inst setPlacementStatus NONE
  }
}
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 10
foreach item $lifted {
  lassign $item inst location orient status
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}

# Rows under the keep-out are removed, so the Metal1 rails stay out of it too. The first
# row above it goes as well, because its lower rail would lie on the keep-out's edge, half
# inside the Metal1 blockage, and pdngen drops that rail.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
  if { [$keepout yMin] != [$die yMin] } {
    continue
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] > [$keepout yMax] || [$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax] } {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set west_sites [expr { ([$keepout xMin] - [$box xMin]) / $pitch }]
    set east_x [expr { [$box xMin] + int(ceil(double([$keepout xMax] - [$box xMin]) / $pitch)) * $pitch }]
    set east_sites [expr { ([$box xMax] - $east_x) / $pitch }]
    odb::dbRow_destroy $row
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $west_sites $pitch
    }
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# The die is sized here, before initialize_floorplan reads DIE_AREA and CORE_AREA.
# The ABC buffers go first, so the area is that of the cells that are kept.
if { $::env(REMOVE_ABC_BUFFERS) } {
  remove_buffers
}

# metal revision ties
# The four tie cells of the metal revision are do-not-touch before ORFS's repair_tie_fanout,
# which would otherwise put a new tie, named after its load, in place of each one. They
# are placed after global placement (flow/revision_ties.tcl).
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_tielo" && [string match {u_reg_file.g_metal_revision*.u_bit.u_cell} [$inst getName]] } {
    set net [[$inst findITerm L_LO] getNet]
    if { $net eq "NULL" } {
      error "floorplan: [$inst getName] drives nothing"
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr revision_ties
  }
}
puts "floorplan: $revision_ties metal revision ties kept"

# cell and sram area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set sram_area [expr { $sram_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# die
# The outline is fixed from RTL freeze on: FLOORPLAN_ROWS rows of 3.78 um inside the margin,
# and the width from FLOORPLAN_ASPECT, snapped to the site grid. 447 rows give the die that
# a utilization of 0.52 gave at the freeze (2,236.32 x 1,719.90 um), and later netlists keep
# it, so that the die-area goal holds and the pins and SRAM sites stay where they were.
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set site_width 0.48
set row_height 3.78
set rows $::env(FLOORPLAN_ROWS)
set height [expr { $rows * $row_height + 2.0 * $margin }]
set columns [expr { int(ceil(($aspect * $height - 2.0 * $margin) / $site_width)) }]
set width [expr { $columns * $site_width + 2.0 * $margin }]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]]

set core [expr { ($width - 2.0 * $margin) * ($height - 2.0 * $margin) }]
set keepout [expr { $width / 5.0 * ($height / 4.0 - $margin) }]
puts [format "floorplan: cells %.0f um2, srams %.0f um2" $cell_area $sram_area]
puts [format "floorplan: die %.2f x %.2f um, core %.0f um2, keep-out %.0f um2" $width $height $core $keepout]
puts [format "floorplan: utilization %.2f%%" [expr { 100.0 * ($cell_area + $sram_area) / ($core - $keepout) }]]

# The area behind the die size stays with the database, for check_floorplan.
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

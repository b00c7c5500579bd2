# result_out registers at the east pins
# They feed the east ports within the 3.5 ns budget, and the placer would otherwise pull them
# towards the AXI read mux at the north centre. They are set in three columns beside the east
# pin band and held FIRM through global placement; flow/gates.tcl frees them again after it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr { round(0.48 * $dbu) }]
set row_height [expr { round(3.78 * $dbu) }]

set registers {}
foreach inst [$block getInsts] {
  if { [string match "u_result_out.*" [$inst getName]] && ![[$inst getMaster] isBlock] } {
    lappend registers $inst
  }
}
set registers [lsort -dictionary -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $registers]
if { [llength $registers] == 0 } {
  error "result_out: no registers under u_result_out"
}

set columns {20 50 80}
set rows [expr { int(ceil(double([llength $registers]) / [llength $columns])) }]
set middle [expr { round($east_middle * $dbu) }]
set first_row [expr { ($middle - [$core yMin]) / $row_height - $rows / 2 }]
set index 0
foreach inst $registers {
  set row [expr { $first_row + $index / [llength $columns] }]
  set offset [lindex $columns [expr { $index % [llength $columns] }]]
  set x [expr { [$core xMax] - round($offset * $dbu) }]
  set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
  set y [expr { [$core yMin] + $row * $row_height }]
  $inst setOrient [expr { $row % 2 ? "MX" : "R0" }]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "result_out: %d registers in %d rows from y %.2f um" [llength $registers] $rows \
  [expr { double([$core yMin] + $first_row * $row_height) / $dbu }]]

# Metal1 rails over an SRAM, cut back to its edges
# cut_rows leaves a row whole when a cell is already placed in it (ODB-0386), and the
# result_out registers stand at the east pins from the floorplan on, so in run 019 the 57
# rows beside them ran across the capture bank 3 SRAM and pdngen drew their followpins
# through it, touching the SRAM's own Metal1 (the sign-off LVS found 26,835 such points).
# flow/rows.tcl now cuts those rows too. This trims any Metal1 supply shape that still
# crosses an SRAM, so that a database from before that fix is clean as well.
set rail_block [ord::get_db_block]
set rail_macros {}
foreach inst [$rail_block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend rail_macros [$inst getBBox]
  }
}
set rail_trimmed 0
foreach net [$rail_block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "Metal1" } {
        continue
      }
      set pieces [list [list [$box xMin] [$box xMax]]]
      foreach macro $rail_macros {
        if { [$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax] } {
          continue
        }
        set kept {}
        foreach piece $pieces {
          lassign $piece x0 x1
          if { $x1 <= [$macro xMin] || $x0 >= [$macro xMax] } {
            lappend kept $piece
            continue
          }
          if { $x0 < [$macro xMin] } {
            lappend kept [list $x0 [$macro xMin]]
          }
          if { $x1 > [$macro xMax] } {
            lappend kept [list [$macro xMax] $x1]
          }
        }
        set pieces $kept
      }
      if { [llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]] } {
        continue
      }
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      set y0 [$box yMin]
      set y1 [$box yMax]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        lassign $piece x0 x1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
      }
      incr rail_trimmed
    }
  }
}
puts "rail_trim: $rail_trimmed Metal1 supply shapes cut back to the SRAM edges"

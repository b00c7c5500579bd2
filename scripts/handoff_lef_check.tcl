# Reads the hand-off abstract back beside the database that it was written
# from, and fails unless the LEF parses, every signal port of the database is
# a pin of the abstract, and every input that reaches a cell carries a gate
# area (an antenna model) that the reader sees.
set handoff_name handoff_lef_check
source [file join [file dirname [info script]] handoff_session.tcl]

set db [handoff_file HANDOFF_DB]
set lef [handoff_file HANDOFF_LEF]

read_db $db
set block [ord::get_db_block]
set library [read_lef -library $lef]
set abstract ""
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster [$block getName]]
  if { $master ne "NULL" } {
    set abstract $master
  }
}
if { $abstract eq "" } {
  handoff_fail "$lef holds no macro [$block getName]"
}

set checked 0
set unread 0
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set mterm [$abstract findMTerm $name]
  if { $mterm eq "NULL" } {
    lappend missing "$name (no pin)"
    continue
  }
  if { [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] == 0 } {
    incr unread
    continue
  }
  if { ![$mterm hasDefaultAntennaModel] } {
    lappend missing "$name (no gate area)"
    continue
  }
  incr checked
}
if { [llength $missing] > 0 } {
  handoff_fail "[llength $missing] pins of $lef: [lrange $missing 0 9]"
}
if { $checked == 0 } {
  handoff_fail "no input checked in $lef"
}
puts "handoff_lef_check: PASS: $checked inputs with a gate area, $unread inputs that reach no cell, in $lef"

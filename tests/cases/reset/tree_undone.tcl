# the placed database with its core reset tree undone, so that the second stage of
# u_reset_core drives every reset pin itself
read_db $::env(RESET_CASE_DB)
set block [ord::get_db_block]
set root [$block findNet core_rst_n]
if { $root eq "NULL" } {
  error "tree_undone: no net core_rst_n"
}
set buffers {}
set diodes {}
foreach inst [$block getInsts] {
  if { [string match reset_core_* [$inst getName]] } {
    $inst setDoNotTouch 0
    if { [$inst findITerm X] eq "NULL" } {
      lappend diodes $inst
    } else {
      lappend buffers $inst
      [[$inst findITerm X] getNet] setDoNotTouch 0
    }
  }
}
if { [llength $buffers] == 0 } {
  error "tree_undone: $::env(RESET_CASE_DB) has no core reset tree"
}
$root setDoNotTouch 0
foreach inst $diodes {
  odb::dbInst_destroy $inst
}
foreach inst $buffers {
  foreach term [[[$inst findITerm X] getNet] getITerms] {
    if { [$term isInputSignal] && ![string match reset_core_* [[$term getInst] getName]] } {
      $term disconnect
      $term connect $root
    }
  }
}
foreach inst $buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
write_db $::env(RESET_CASE_OUT)
puts "tree_undone: [llength $buffers] tree buffers removed, [llength [$root getITerms]] pins on core_rst_n"

# the placed database with one reset pin of the core reset tree left unconnected
read_db $::env(RESET_CASE_DB)
set block [ord::get_db_block]
set net [$block findNet reset_core_demod_1_0_net]
if { $net eq "NULL" } {
  error "pin_open: $::env(RESET_CASE_DB) has no net reset_core_demod_1_0_net"
}
foreach term [$net getITerms] {
  if { [[$term getMTerm] getName] eq "RESET_B" } {
    $net setDoNotTouch 0
    $term disconnect
    puts "pin_open: [[$term getInst] getName]/RESET_B disconnected"
    break
  }
}
write_db $::env(RESET_CASE_OUT)

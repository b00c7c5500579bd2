# the placed database with the tie of metal revision bit 2 replaced as repair_tie_fanout
# replaces a tie that is not do-not-touch: a new sg13g2_tielo named after its load
read_db $::env(REVISION_CASE_DB)
set block [ord::get_db_block]
set tie ""
foreach inst [$block getInsts] {
  if { [string match {u_reg_file.g_metal_revision*2*.u_bit.u_cell} [$inst getName]] } {
    set tie $inst
  }
}
if { $tie eq "" } {
  error "tie_replaced: no tie of metal revision bit 2 in $::env(REVISION_CASE_DB)"
}
set net [[$tie findITerm L_LO] getNet]
set load ""
foreach term [$net getITerms] {
  if { [$term getInst] ne $tie } {
    set load [$term getInst]
  }
}
lassign [$tie getLocation] x y
$tie setDoNotTouch 0
$net setDoNotTouch 0
odb::dbInst_destroy $tie
set new [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] "[$load getName]_1"]
$new setLocation $x $y
$new setPlacementStatus PLACED
[$new findITerm L_LO] connect $net
write_db $::env(REVISION_CASE_OUT)
puts "tie_replaced: [$new getName] drives [$net getName]"

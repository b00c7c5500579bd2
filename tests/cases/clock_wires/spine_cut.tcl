# CUT_DB=6_final.odb CUT_OUT=spine_cut.odb openroad -exit -no_init tests/cases/clock_wires/spine_cut.tcl
# The routed database with the wiring of the clk_core trunk's spine removed, which
# scripts/clock_wires.tcl must fail.
read_db $::env(CUT_DB)
set net [[ord::get_db_block] findNet trunk_spine]
if { $net eq "NULL" || [$net getWire] eq "NULL" } {
  error "spine_cut: no routed net trunk_spine in $::env(CUT_DB)"
}
odb::dbWire_destroy [$net getWire]
write_db $::env(CUT_OUT)
puts "spine_cut: wiring of trunk_spine removed, written to $::env(CUT_OUT)"

set handoff_name handoff_liberty
source [file join [file dirname [info script]] handoff_session.tcl]

set db [handoff_file HANDOFF_DB]
set spef [handoff_file HANDOFF_SPEF]
set sdc [handoff_file HANDOFF_SDC]
set corner [handoff_env HANDOFF_CORNER]
set liberty [handoff_env HANDOFF_LIBERTY]

open_handoff_session $db $corner $spef

# The flow's constraints hold both modes, with test_mode and scan_en free, so
# the model carries the functional and the shift arcs. The clock ports get no
# driving cell, because the model would count its delay into every arc and the
# top times its own driver.
set clock_ports {}
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell { args } {
  set ports {}
  foreach item [lindex $args end] {
    foreach port [expr { [sta::is_object $item] ? [list $item] : [get_ports $item] }] {
      if { [get_full_name $port] ni $::clock_ports } {
        lappend ports $port
      }
    }
  }
  handoff_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
foreach port [get_ports -quiet clk_*] {
  lappend clock_ports [get_full_name $port]
}
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [get_full_name $source] ni $clock_ports } {
      handoff_fail "clock [get_name $clock] has its source [get_full_name $source] outside the clk_* ports"
    }
  }
}
set_propagated_clock [all_clocks]

# the model counts latency from the port, with no source latency
set_clock_latency -source 0 [all_clocks]
file mkdir [file dirname $liberty]
write_timing_model -library_name slss_$corner $liberty
puts "handoff_liberty: wrote $liberty from $sdc at [handoff_corner_name $corner]"

if { [info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "handoff_liberty: wrote $::env(HANDOFF_LEF)"
}
# cells without a signal pin (fill) stay out of the netlists
if { [info exists ::env(HANDOFF_NETLIST)] && $::env(HANDOFF_NETLIST) ne "" } {
  set physical {}
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [dict exists $seen [$master getName]] } {
      continue
    }
    dict set seen [$master getName] 1
    set signals 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $::env(HANDOFF_NETLIST)
  write_verilog -include_pwr_gnd -remove_cells [dict keys $physical] [file rootname $::env(HANDOFF_NETLIST)].pg.v
  puts "handoff_liberty: wrote $::env(HANDOFF_NETLIST) and its supply-pin copy"
}

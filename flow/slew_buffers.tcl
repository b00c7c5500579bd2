# Nets still over the slew limit after repair_design, each buffered at its driver
# repair_design sizes its buffers with wire-load estimates on the nets that it changes
# (EST-0027), so a net that the detailed router took round an SRAM, about 1 mm where
# placement saw 470 um, can keep its weak driver: in run 019 seven two-pin nets of the
# capture column's read multiplexer stayed at 2.55 to 3.02 ns against 2.507. Each net that
# the extraction still shows over the limit gets an sg13g2_buf_8 beside its driver, which
# then drives the wire. Clock and do-not-touch nets and nets driven by a port are left.
#
# A net is buffered from 80% of the limit on, the margin that repair_design is given,
# because the ECO routes the nets round its new cells again and the extraction of the new
# layout can read a net slower than before: in run 023 two capture multiplexer nets that
# the extraction of the routed database read at 2.05 and 2.38 ns, under the limit, read
# 2.60 and 2.55 ns after the ECO, and sign-off failed electrical on them. The margin is set
# as a design limit for the report and the library's limit set back after it, which is
# the same limit on every pin, since no library read here allows more than the standard
# cells.
set slew_limit ""
foreach lib $::env(LIB_FILES) {
  if { [string match *sg13g2_stdcell_* [file tail $lib]] } {
    set stream [open $lib]
    regexp {default_max_transition\s*:\s*([0-9.]+)} [read $stream] - slew_limit
    close $stream
  }
}
if { $slew_limit eq "" } {
  error "slew_buffers: no default_max_transition in the standard cell library of LIB_FILES"
}
set_max_transition [expr { 0.8 * $slew_limit }] [current_design]
with_output_to_variable slew_report { report_check_types -max_slew -violators -no_line_splits }
set_max_transition $slew_limit [current_design]
puts "slew_buffers: nets from [expr { 0.8 * $slew_limit }] ns, 80% of the library's $slew_limit ns"
set slew_nets {}
foreach line [split $slew_report "\n"] {
  if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line - name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    continue
  }
  dict set slew_nets [get_full_name $net] 1
}

# Nets over a capacitance limit join them. repair_design sees these nets through wire-load
# estimates (EST-0027), and in a trial it left a register's output at 320 fF against 300.
with_output_to_variable cap_report { report_check_types -max_capacitance -violators -no_line_splits }
foreach line [split $cap_report "\n"] {
  if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line - name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net ne "" } {
    dict set slew_nets [get_full_name $net] 1
  }
}
set slew_count 0
foreach name [dict keys $slew_nets] {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK" } {
    puts "slew_buffers: $name left (clock, special or do not touch)"
    continue
  }
  set driver ""
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set driver $term
    }
  }
  if { $driver eq "" } {
    puts "slew_buffers: $name left (driven by a port)"
    continue
  }
  set inst [$driver getInst]
  if { [[$inst getMaster] isBlock] } {
    puts "slew_buffers: $name left (driven by an SRAM)"
    continue
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  incr slew_count
  insert_buffer -buffer_cell sg13g2_buf_8 -net $name \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name eco_slew_$slew_count -net_name eco_slew_net_$slew_count
  puts "slew_buffers: $name from [$inst getName] ([[$inst getMaster] getName]) buffered by eco_slew_$slew_count"
}
puts "slew_buffers: $slew_count nets buffered"

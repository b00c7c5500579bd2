# Antenna values on the pins of the abstract LEF.
#
# write_abstract_lef gives the block's pins no antenna values, so a top's
# antenna check and repair see no gate behind an input pin and route long
# wires to it unprotected. This adds, to each signal pin, the gate area of the
# cell inputs on the pin's net (ANTENNAGATEAREA, oxide model OXIDE1) and the
# diffusion area of its drivers and diodes (ANTENNADIFFAREA), both from the
# cells' LEFs: the kit's standard-cell LEF and each SRAM's LEF. A pin whose
# cells have several layer entries counts its largest. The wires inside the
# block (ANTENNAPARTIALMETALAREA) are not written.
#
# Sourced by handoff_liberty.tcl with the sign-off database loaded.

# dict master -> pin -> {gate diff}, the largest value of each kind on any layer
proc read_lef_antennas { path } {
  set areas [dict create]
  set file [open $path]
  set master ""
  set pin ""
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*MACRO\s+(\S+)} $line - name] } {
      set master $name
      set pin ""
    } elseif { $master ne "" && [regexp {^\s*PIN\s+(\S+)} $line - name] } {
      set pin $name
      dict set areas $master $pin {0.0 0.0}
    } elseif { $pin ne "" && [regexp {^\s*END\s+(\S+)} $line - name] && $name eq $pin } {
      set pin ""
    } elseif { $pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line - kind value] } {
      lassign [dict get $areas $master $pin] gate diff
      if { $kind eq "GATE" } {
        set gate [expr { max($gate, $value) }]
      } else {
        set diff [expr { max($diff, $value) }]
      }
      dict set areas $master $pin [list $gate $diff]
    }
  }
  close $file
  return $areas
}

proc write_pin_antennas { lef } {
  set block [ord::get_db_block]
  set cell_lef [handoff_env FLOW_HOME]/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  set lefs [list $cell_lef]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master isBlock] } {
        lappend lefs [handoff_env PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lef/[$master getName].lef
      }
    }
  }
  set areas [dict create]
  foreach path [lsort -unique $lefs] {
    if { ![file exists $path] } {
      handoff_fail "no LEF $path for the antenna values"
    }
    set areas [dict merge $areas [read_lef_antennas $path]]
  }

  # pin name -> lines to insert after its USE statement
  set inserts [dict create]
  set unprotected {}
  set unread {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    set gate 0.0
    set diff 0.0
    if { $net eq "NULL" || [llength [$net getITerms]] == 0 } {
      # a pin that no cell reads or drives (an unused AXI input) has no gate to charge
      lappend unread $name
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set mname [$master getName]
      set pname [[$iterm getMTerm] getName]
      if { ![dict exists $areas $mname $pname] } {
        handoff_fail "pin $pname of $mname on the net of port $name is in none of the LEFs read"
      }
      lassign [dict get $areas $mname $pname] g d
      set gate [expr { $gate + $g }]
      set diff [expr { $diff + $d }]
    }
    if { [$bterm getIoType] eq "INPUT" && $gate == 0.0 } {
      lappend unprotected $name
    }
    set lines {}
    if { $diff > 0.0 } {
      lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if { $gate > 0.0 } {
      lappend lines "    ANTENNAMODEL OXIDE1 ;"
      lappend lines [format "      ANTENNAGATEAREA %.4f ;" $gate]
    }
    dict set inserts $name $lines
  }
  if { [llength $unprotected] > 0 } {
    handoff_fail "inputs with no gate area on their nets: $unprotected"
  }

  set file [open $lef]
  set text [split [read $file] "\n"]
  close $file
  set out {}
  set pin ""
  set written 0
  foreach line $text {
    lappend out $line
    if { [regexp {^\s*PIN\s+(\S+)} $line - name] } {
      set pin $name
    } elseif { $pin ne "" && [regexp {^\s*USE\s+} $line] } {
      if { [dict exists $inserts $pin] } {
        lappend out {*}[dict get $inserts $pin]
        dict unset inserts $pin
        incr written
      }
      set pin ""
    }
  }
  if { [dict size $inserts] > 0 } {
    handoff_fail "signal pins missing from $lef: [dict keys $inserts]"
  }
  set file [open $lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "handoff_liberty: antenna values on $written signal pins of $lef;\
    [llength $unread] pins reach no cell and have none: $unread"
}

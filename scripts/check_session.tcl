proc check_fail { message } {
  puts "$::check_name: FAIL: $message"
  exit 1
}

proc check_env { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# The clock net that feeds the most register clock pins, as {net pins}. Before clock tree
# synthesis a gate or root mux drives a whole region, so this count tells whether a tree exists.
proc largest_clock_net {} {
  set count {}
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      dict incr count [get_full_name $net]
    }
  }
  if { [dict size $count] == 0 } {
    return {"" 0}
  }
  return [lrange [lsort -stride 2 -index 1 -integer -decreasing $count] 0 1]
}

set tree_fanout_limit 64

# Opens the database at the slow corner with the mode's SDC and parasitics. Clocks are
# propagated only when a tree is built, because before it the latencies mean nothing.
proc open_check_session { db sdc_files spef } {
  foreach file [concat [list $db] $sdc_files] {
    if { ![file exists $file] } {
      check_fail "no file $file"
    }
  }
  if { $spef ne "" && ![file exists $spef] } {
    check_fail "no SPEF $spef"
  }
  if { ![info exists ::env(PDK_ROOT)] } {
    check_fail "PDK_ROOT is not set"
  }

  read_db $db
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master isBlock] } {
        set liberty $kit/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
        if { ![file exists $liberty] } {
          check_fail "no slow Liberty for macro [$master getName]"
        }
        read_liberty $liberty
      }
    }
  }

  lassign [largest_clock_net] net pins
  if { $pins == 0 } {
    check_fail "the design has no register clock pins"
  }
  set ::clock_tree_built [expr { $pins <= $::tree_fanout_limit }]
  set ::largest_clock_net $net
  set ::largest_clock_net_pins $pins

  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  if { $::clock_tree_built } {
    set_propagated_clock [all_clocks]
  }

  set block [ord::get_db_block]
  set placed 0
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] } {
      set placed 1
      break
    }
  }
  if { $spef ne "" } {
    read_spef $spef
    set ::parasitics "SPEF [file tail $spef]"
  } elseif { $placed } {
    set rc [check_env FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/setRC.tcl
    if { ![file exists $rc] } {
      check_fail "no layer RC file $rc to estimate parasitics"
    }
    source $rc
    estimate_parasitics -placement
    set ::parasitics "estimated from placement"
  } else {
    set ::parasitics "none, the design is not placed"
  }
}


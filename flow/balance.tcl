# The tree builder balances each root's tree on its own, so delay is added here at the
# roots: every register tree of clk_core, zone and ungated subtree among them, and every SRAM
# clock pin is brought up to the slowest register tree, and the clk_axi tree to the
# clk_core mean. Latencies are read at the slow corner.
set ::balance_target_sinks 100
set ::balance_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

source flow/clock_latency.tcl

# the tap net above a clock pin, through the tree's buffers
proc balance_tap { pin taps } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      return ""
    }
    if { [get_full_name $net] in $taps } {
      return [get_full_name $net]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      return ""
    }
    set pin [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name == A"]
    if { $pin eq "" } {
      return ""
    }
  }
  return ""
}

# register clock pins by tap, and SRAM clock pins
proc balance_groups { taps } {
  set groups {}
  set srams {}
  foreach pin [all_registers -clock_pins] {
    if { [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend srams $pin
      continue
    }
    set tap [balance_tap $pin $taps]
    if { $tap ne "" } {
      dict lappend groups $tap $pin
    }
  }
  return [list $groups $srams]
}

# insert_buffer appends a number to the name it is given, so the cell it returns is used
proc balance_output { buffer } {
  return [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "lib_pin_name == X"]]]
}

# Buffers go in one at a time ahead of the root net's loads, since the root's own driver may
# not be touched. Each step takes the slowest padding buffer that does not carry the group's
# mean more than 10 ps past the target, trying them from sg13g2_buf_2 to sg13g2_buf_16,
# because a single sg13g2_buf_4 ahead of a large tree's root adds about 0.15 ns. Zone feeds
# on a region's root net are left out, because their zones are padded on their own.
proc balance_pad { net_name pins clock target } {
  set added 0
  set mean [sink_mean $pins $clock]
  while { $added < 40 && $mean < $target - 0.01 } {
    set loads {}
    foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      if { ![string match zone_* [get_full_name [get_cells -of_objects $load]]] } {
        lappend loads $load
      }
    }
    set kept ""
    foreach master $::balance_masters {
      set buffer [insert_buffer -buffer_cell $master -load_pins $loads -buffer_name balance_[incr ::balance_count]]
      set after [sink_mean $pins $clock]
      if { $after <= $target + 0.01 } {
        set kept $buffer
        break
      }

      # The name is checked first, because remove_buffers with no name strips every buffer.
      set buffer_name [get_full_name $buffer]
      if { $buffer_name eq "" || [get_cells -quiet $buffer_name] eq "" } {
        error "balance: lost the buffer just inserted on $net_name"
      }
      remove_buffers $buffer_name
    }
    if { $kept eq "" } {
      break
    }
    set net_name [balance_output $kept]
    set mean $after
    incr added
  }
  return [list $added $mean]
}

# Roots are the nets below the buffers that the flow places itself: the gated buffers, the
# zone and ungated subtree roots and the SRAM clock buffers.
set ::balance_count 0
set taps {axi_clock}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [regexp {^(trunk_[a-z]+_gated|zone_[a-z]+_[0-9]+_1|ungated_[a-z0-9_]+_1|clock_[a-z]+_macro_[0-9]+)$} [$inst getName]] } {
    lappend taps [[[$inst findITerm X] getNet] getName]
  }
}
lassign [balance_groups $taps] groups srams
foreach pin $srams {
  set tap [balance_tap $pin $taps]
  if { $tap eq "" } {
    error "balance: [get_full_name $pin] is on no tap"
  }
  dict lappend groups $tap $pin
}
set lines {}

# The slowest register tree of at least 100 sinks sets the target, and every other root is
# padded up to it. A small tree that is later still cannot be sped up by padding, so it
# is left as it is rather than drag every other tree after it. SRAM clock pins follow the
# registers, since padding a region's root moves the pins below it.
set target 0.0
set slowest ""
set means {}
dict for {tap pins} $groups {
  if { $tap eq "axi_clock" || [string match clk_*_macro_* $tap] } {
    continue
  }
  dict set means $tap [sink_mean $pins clk_core]
  if { [llength $pins] >= $::balance_target_sinks && [dict get $means $tap] > $target } {
    set target [dict get $means $tap]
    set slowest $tap
  }
}
puts [format "balance: target %.3f ns, the mean of %s" $target $slowest]
dict for {tap mean} $means {
  lassign [balance_pad $tap [dict get $groups $tap] clk_core $target] added after
  lappend lines [format "%-40s %6d %8.3f %8.3f %8d" $tap [llength [dict get $groups $tap]] $mean $after $added]
}
dict for {tap pins} $groups {
  if { ![string match clk_*_macro_* $tap] } {
    continue
  }
  set mean [sink_mean $pins clk_core]
  lassign [balance_pad $tap $pins clk_core $target] added after
  lappend lines [format "%-40s %6d %8.3f %8.3f %8d" $tap [llength $pins] $mean $after $added]
}

# clk_axi to the clk_core mean
set core_pins {}
dict for {tap pins} $groups {
  if { $tap ne "axi_clock" } {
    lappend core_pins {*}$pins
  }
}
set core_mean [sink_mean $core_pins clk_core]
set axi_pins [dict get $groups axi_clock]
set mean [sink_mean $axi_pins clk_axi]
lassign [balance_pad axi_clock $axi_pins clk_axi $core_mean] added after
lappend lines [format "%-40s %6d %8.3f %8.3f %8d" axi_clock [llength $axi_pins] $mean $after $added]

set report [open $::env(REPORTS_DIR)/clock_balance.rpt w]
puts $report [format "target %.3f ns, the mean of %s" $target $slowest]
puts $report [format "%-40s %6s %8s %8s %8s" group sinks before after buffers]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

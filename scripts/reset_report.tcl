set check_name reset_report
source [file join [file dirname [info script]] check_session.tcl]
source [file join [file dirname [info script]] spare_tree.tcl]

set db [check_env RESET_DB]
if { $db eq "" } {
  check_fail "RESET_DB names no database"
}
set sdc_files [check_env RESET_SDC constraints/slss_func.sdc]
open_check_session $db $sdc_files [check_env RESET_SPEF]
puts "reset_report: [file tail $db] with [join $sdc_files], parasitics $parasitics"
if { !$clock_tree_built } {
  puts "reset_report: no clock tree is built, so recovery and removal slack are taken with ideal clocks"
}
set block [ord::get_db_block]
set transition_limit 0.5

# reset pins by the cell that drives them through buffers
# A tie cell marks a flip-flop without a reset. Every other driver is a reset source.
set sources [dict create]
set ties 0
set open {}
foreach inst [$block getInsts] {
  set term [$inst findITerm RESET_B]
  if { $term eq "NULL" } {
    continue
  }
  set net [$term getNet]
  set driver "NULL"
  for { set step 0 } { $step < 32 && $net ne "NULL" } { incr step } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { $net eq "NULL" || ($driver eq "NULL" && [llength [$net getBTerms]] == 0) } {
    lappend open [regsub -all {\\} [$inst getName] {}]
    continue
  }
  if { $driver eq "NULL" } {
    set name "port [[lindex [$net getBTerms] 0] getName]"
  } else {
    set master [[[$driver getInst] getMaster] getName]
    if { [string match sg13g2_tie* $master] } {
      incr ties
      continue
    }
    set name [[$driver getInst] getName]
  }
  dict lappend sources $name $inst
}
if { [llength $open] } {
  check_fail "[llength $open] reset pins are driven by nothing, first [lindex $open 0]"
}

# the core reset: the second stage of u_reset_core
set core ""
dict for {name insts} $sources {
  if { [string match "u_reset_core.*" $name] && ![string match "u_reset_core.stage1*" $name] } {
    set core $name
  }
}
if { $core eq "" } {
  check_fail "no reset pin is driven by the second stage of u_reset_core"
}

# timer pins of the reset pins
set timer_pins [dict create]
foreach pin [get_pins -hierarchical */RESET_B] {
  dict set timer_pins [sta::sta_to_db_pin $pin] $pin
}

# recovery and removal slack of every asynchronous endpoint
# OpenSTA times recovery and removal in the path group asynchronous, one path an endpoint.
set slacks [dict create]
foreach { side check } {max recovery min removal} {
  set ends [find_timing_paths -path_group asynchronous -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    dict set slacks [get_full_name [get_property $end endpoint]] $check [get_property $end slack]
  }
}
if { [dict size $slacks] == 0 } {
  check_fail "the timer reports no recovery or removal check"
}

# figures of a set of reset pins, as {count transition pin recovery removal unchecked}
proc reset_figures { insts } {
  set worst_transition ""
  set worst_pin ""
  set recovery ""
  set removal ""
  set unchecked {}
  foreach inst $insts {
    set term [$inst findITerm RESET_B]
    if { ![dict exists $::timer_pins $term] } {
      check_fail "the timer has no pin [$inst getName]/RESET_B"
    }
    set pin [dict get $::timer_pins $term]
    set name [get_full_name $pin]
    set transition [get_property $pin slew_max]
    if { ![string is double -strict $transition] } {
      check_fail "no transition at $name"
    }
    if { $worst_transition eq "" || $transition > $worst_transition } {
      set worst_transition $transition
      set worst_pin $name
    }
    foreach check {recovery removal} {
      if { ![dict exists $::slacks $name $check] } {
        lappend unchecked "$name $check"
        continue
      }
      set slack [dict get $::slacks $name $check]
      if { [set $check] eq "" || $slack < [set $check] } {
        set $check $slack
      }
    }
    puts $::table [format "%s\t%s\t%.4f\t%s\t%s" $::current_group $name $transition \
      [expr { [dict exists $::slacks $name recovery] ? [format %.4f [dict get $::slacks $name recovery]] : "none" }] \
      [expr { [dict exists $::slacks $name removal] ? [format %.4f [dict get $::slacks $name removal]] : "none" }]]
  }
  return [list [llength $insts] $worst_transition $worst_pin $recovery $removal $unchecked]
}

set out_dir [check_env RESET_OUT build/reset_report]
file mkdir $out_dir
set table [open $out_dir/reset_pins.tsv w]
puts $table "group\tpin\ttransition_ns\trecovery_slack_ns\tremoval_slack_ns"

# core reset by region
set regions {search capture demod decoder ungated}
set by_region [dict create]
foreach inst [dict get $sources $core] {
  set region [spare_tree [$inst findITerm CLK]]
  if { $region ni $regions } {
    close $table
    check_fail "[$inst getName] takes the core reset but is clocked from no clk_core tree"
  }
  dict lappend by_region $region $inst
}
set row_format "%-20s %-8s %5s %13s %12s %11s  %s"
puts [format $row_format reset group pins transition_ns recovery_ns removal_ns "worst transition at"]
set failed {}
set figures {}
set total 0
foreach region $regions {
  if { ![dict exists $by_region $region] } {
    lappend failed "the core reset reaches no pin on the $region tree"
    continue
  }
  set current_group "core $region"
  lassign [reset_figures [dict get $by_region $region]] count transition pin recovery removal unchecked
  incr total $count
  if { [llength $unchecked] } {
    lappend failed "[llength $unchecked] checks of the $region pins are not timed, first [lindex $unchecked 0]"
  }
  if { $recovery eq "" || $removal eq "" } {
    lappend failed "no recovery or removal slack for the $region pins"
    continue
  }
  puts [format $row_format u_reset_core $region $count [format %.3f $transition] [format %.3f $recovery] [format %.3f $removal] $pin]
  lappend figures [format "FIGURE reset_core_%s_transition_ns %.3f %.3f %s" $region $transition $transition_limit \
    [expr { $transition > $transition_limit ? "FAIL" : "PASS" }]]
  if { $transition > $transition_limit } {
    lappend failed [format "%s reset pin %s at %.3f ns" $region $pin $transition]
  }
  if { $recovery < 0 || $removal < 0 } {
    lappend failed [format "%s recovery %.3f ns, removal %.3f ns" $region $recovery $removal]
  }
}

# other reset sources, reported only
dict for {name insts} $sources {
  if { $name eq $core } {
    continue
  }
  set current_group "other $name"
  lassign [reset_figures $insts] count transition pin recovery removal
  set label [regsub {\.[^.]*$} $name {}]
  puts [format $row_format $label other $count [format %.3f $transition] \
    [expr { $recovery eq "" ? "none" : [format %.3f $recovery] }] [expr { $removal eq "" ? "none" : [format %.3f $removal] }] $pin]
}
close $table
puts [join $figures "\n"]
puts "reset_report: $total core reset pins, [dict size $sources] reset sources, $ties flip-flops tied inactive; pins in $out_dir/reset_pins.tsv"

if { [llength $failed] } {
  foreach reason $failed {
    puts "reset_report: $reason"
  }
  check_fail "the core reset tree misses its limits"
}
puts "reset_report: PASS"

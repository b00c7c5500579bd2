proc handoff_fail { message } {
  puts "$::handoff_name: FAIL: $message"
  exit 1
}

proc handoff_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    handoff_fail "$name is not set"
  }
  return $::env($name)
}

proc handoff_file { name } {
  set path [handoff_env $name]
  if { ![file exists $path] } {
    handoff_fail "no file $path ($name)"
  }
  return $path
}

# Liberty names of each sign-off corner: cells, then macros
set handoff_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc handoff_corner_name { corner } {
  if { ![dict exists $::handoff_corners $corner] } {
    handoff_fail "unknown corner $corner, expected one of [dict keys $::handoff_corners]"
  }
  return [lindex [dict get $::handoff_corners $corner] 0]
}

# One corner per session, because with both loaded a fast view or a generated
# clock's latency takes slow delays.
proc open_handoff_session { db corner spef } {
  lassign [dict get $::handoff_corners $corner] cells macros
  set cell_lib [handoff_env FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
  if { ![file exists $cell_lib] } {
    handoff_fail "no cell Liberty $cell_lib"
  }
  read_db $db
  read_liberty $cell_lib
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master isBlock] } {
        set liberty [handoff_env PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_$macros.lib
        if { ![file exists $liberty] } {
          handoff_fail "no $corner Liberty for macro [$master getName]"
        }
        read_liberty $liberty
      }
    }
  }
  read_spef $spef
}

# late and early latency of a clock's rising edge at a pin, in ns
proc handoff_latency { pin clock side } {
  set latency ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] - name] && $name eq $clock } {
      set arrival [expr { ([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9 }]
      if { $latency eq "" || ($side eq "max" && $arrival > $latency) || ($side eq "min" && $arrival < $latency) } {
        set latency $arrival
      }
    }
  }
  $paths finish
  return $latency
}

# database units in um, with ::dbu set by the caller
proc um { value } {
  return [format "%.2f" [expr { double($value) / $::dbu }]]
}

# reStructuredText simple table
proc table { title header rows } {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr { max([lindex $widths $i], [string length $cell]) }]
      incr i
    }
  }
  set rule "   [join [lmap width $widths { string repeat = $width }] {  }]"
  set lines [list ".. table:: $title" "" $rule]
  foreach line [concat [list $header] [list RULE] $rows] {
    if { $line eq "RULE" } {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $line width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright "   [join $cells {  }]"]
  }
  lappend lines $rule ""
  return [join $lines "\n"]
}

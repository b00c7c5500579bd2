# held clock and reset nets open to antenna repair
# A single-buffer trunk branch is over a millimetre of wire into one buffer input, and the
# antenna repair after detailed routing must put a diode on it, which a do-not-touch net
# refuses (ODB-0373, run 018). The trunk, zone and ungated feeds and the core reset tree's
# nets are freed for routing and antenna repair only, and flow/trunk_keep.tcl marks them
# again.
proc trunk_held_net { name } {
  foreach pattern {trunk_* zone_*_feed ungated_*_feed* reset_core_* core_rst_n} {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

foreach net [[ord::get_db_block] getNets] {
  if { [trunk_held_net [$net getName]] } {
    $net setDoNotTouch 0
  }
}

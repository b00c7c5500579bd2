# trunk nets open to antenna repair
# A single-buffer trunk branch is over a millimetre of wire into one buffer input, and the
# antenna repair after detailed routing must put a diode on it, which a do-not-touch net
# refuses (ODB-0373, run 018). The nets are freed for routing and antenna repair only, and
# flow/trunk_keep.tcl marks them again.
foreach net [[ord::get_db_block] getNets] {
  if { [string match trunk_* [$net getName]] || [string match zone_*_feed [$net getName]] } {
    $net setDoNotTouch 0
  }
}

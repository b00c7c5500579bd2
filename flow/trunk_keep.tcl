# trunk nets do-not-touch again
foreach net [[ord::get_db_block] getNets] {
  if { [string match trunk_* [$net getName]] || [string match zone_*_feed [$net getName]] } {
    $net setDoNotTouch 1
  }
}

# held clock and reset nets do-not-touch again
foreach net [[ord::get_db_block] getNets] {
  if { [trunk_held_net [$net getName]] } {
    $net setDoNotTouch 1
  }
}

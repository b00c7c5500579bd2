# zone feeds beside the tree builder's first buffer, on the gated buffer's net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![regexp {^zone_([a-z]+)_[0-9]+_0$} [$inst getName] - region] } {
    continue
  }
  set first [$block findInst trunk_${region}_gated]
  if { $first eq "NULL" } {
    error "zone_feed: no gated buffer trunk_${region}_gated for [$inst getName]"
  }
  # The feed joins the region's loads that flow/balance.tcl pads, so it is free to move now.
  set input [$inst findITerm A]
  $inst setDoNotTouch 0
  $input disconnect
  $input connect [[$first findITerm X] getNet]
  puts "zone_feed: [$inst getName] fed by [$first getName]"
}

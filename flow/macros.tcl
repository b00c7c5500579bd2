# Every signal pin of the kit's SRAMs lies on one long edge, south in R0 and north in MX.
# Each SRAM is found by its master and by the unit in its instance path.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

# channels
set facing_channel 150.0
set back_gap 40.0
set pin_strip 40.0

proc srams { master unit } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match "${unit}.*" [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

proc sram_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# Lower-left corners sit on the site grid and on row edges, so that rows end flush with each SRAM.
proc row_edge { y direction } {
  set block [ord::get_db_block]
  set bottom [expr { double([[$block getCoreArea] yMin]) / [$block getDbUnitsPerMicron] }]
  set rows [expr { ($y - $bottom) / 3.78 - ($direction eq "ceil" ? 1e-6 : -1e-6) }]
  return [expr { $bottom + [tcl::mathfunc::$direction $rows] * 3.78 }]
}

proc site_edge { x } {
  set block [ord::get_db_block]
  set left [expr { double([[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron] }]
  return [expr { $left + floor(($x - $left) / 0.48 + 1e-6) * 0.48 }]
}

proc put_sram { inst x y orientation } {
  set x [site_edge $x]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "sram: %-48s %-32s (%8.2f %8.2f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
  return [list $x $y]
}

proc block_placement { left bottom right top reason } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr { round($left * $dbu) }] [expr { round($bottom * $dbu) }] \
    [expr { round($right * $dbu) }] [expr { round($top * $dbu) }]
  puts [format "blockage: (%8.2f %8.2f) to (%8.2f %8.2f) %s" $left $bottom $right $top $reason]
}

proc one_sram { master unit } {
  set found [srams $master $unit]
  if { [llength $found] != 1 } {
    error "macros: expected one $master under $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

# keep-out, the placement blockage on the south edge
set keepout_left 0.0
set keepout_right 0.0
set keepout_top 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMin] == [$die yMin] } {
    set keepout_left [expr { double([$box xMin]) / $dbu }]
    set keepout_right [expr { double([$box xMax]) / $dbu }]
    set keepout_top [expr { double([$box yMax]) / $dbu }]
  }
}
if { $keepout_top == 0.0 } {
  error "macros: no keep-out on the south edge"
}

# capture column
# Two face-to-face pairs stand on the west edge, backs together. Each pair's channel
# opens east. Only a strip along each pin edge takes cells, so that the pin registers
# and hold cells stay at the pins and no other unit is drawn deep into the channel.
set capture [srams RM_IHPSG13_1P_512x32_c2_bm_bist u_capture]
if { [llength $capture] != 4 } {
  error "macros: expected 4 capture SRAMs under u_capture, found [llength $capture]"
}
lassign [sram_size [lindex $capture 0]] capture_width capture_height
set capture_right [expr { [site_edge $core_left] + $capture_width }]
set y $core_bottom
foreach { lower upper } $capture {
  if { $y > $core_bottom } {
    set back $y
    set y [row_edge [expr { $back + $back_gap }] ceil]
    block_placement $core_left $back $capture_right $y "capture back-to-back gap"
  }
  put_sram $lower $core_left $y MX
  set channel_bottom [expr { $y + $capture_height }]
  set y [row_edge [expr { $channel_bottom + $facing_channel }] ceil]
  put_sram $upper $core_left $y R0
  block_placement $core_left [expr { $channel_bottom + $pin_strip }] $capture_right [expr { $y - $pin_strip }] \
    "capture channel middle"
  set y [expr { $y + $capture_height }]
}
set capture_top $y
if { $capture_top > $core_top } {
  error "macros: the capture column reaches [format %.1f $capture_top] um, above the core"
}

# dmrs store
# On the south edge against the keep-out, pins north towards the demodulation logic.
# The sliver between it and the capture column is blocked.
set dmrs [one_sram RM_IHPSG13_1P_256x32_c2_bm_bist u_demod]
lassign [sram_size $dmrs] dmrs_width dmrs_height
set dmrs_x [site_edge [expr { $keepout_left - $dmrs_width }]]
if { $dmrs_x < $capture_right } {
  error "macros: the DMRS store does not fit between the capture column and the keep-out"
}
put_sram $dmrs $dmrs_x $core_bottom MX
if { $dmrs_x > $capture_right } {
  block_placement $capture_right $core_bottom $dmrs_x [expr { $core_bottom + $dmrs_height }] "beside the DMRS store"
}

# fft store
# On the south edge flush with the east edge, pins north. Its channel opens north
# between the LLR store's west end and its own.
set fft [one_sram RM_IHPSG13_2P_256x32_c2_bm_bist u_demod]
lassign [sram_size $fft] fft_width fft_height
if { $core_right - $fft_width < $keepout_right } {
  error "macros: the FFT store does not fit east of the keep-out"
}
lassign [put_sram $fft [expr { $core_right - $fft_width }] $core_bottom MX] fft_x fft_y
set fft_top [expr { $fft_y + $fft_height }]

# llr store
# Alone on the east edge, its back to the FFT store's pins across a facing channel and
# its own pins north, so that the demapper at its west end and the decoder both reach them.
set llr [one_sram RM_IHPSG13_1P_256x32_c2_bm_bist u_decoder]
lassign [sram_size $llr] llr_width llr_height
set llr_y [row_edge [expr { $fft_top + $facing_channel }] ceil]
lassign [put_sram $llr [expr { $core_right - $llr_width }] $llr_y MX] llr_x llr_y
set llr_top [expr { $llr_y + $llr_height }]

# survivor store
# In the north-east corner on the north edge, pins south, over the decoder.
set survivor [one_sram RM_IHPSG13_1P_256x64_c2_bm_bist u_decoder]
lassign [sram_size $survivor] survivor_width survivor_height
set survivor_y [row_edge [expr { $core_top - $survivor_height }] floor]
lassign [put_sram $survivor [expr { $core_right - $survivor_width }] $survivor_y R0] survivor_x survivor_y
if { $survivor_y - $llr_top < $facing_channel } {
  error "macros: [format %.1f [expr { $survivor_y - $llr_top }]] um between the LLR and survivor stores"
}

# mock ECO databases from a start database
# MOCK_START=6_final.odb MOCK_OUT=x.odb MOCK_KIND=good|moved|clock|cells openroad -exit -no_init tests/cases/checks/eco_mock.tcl
read_db $env(MOCK_START)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set kind $env(MOCK_KIND)

set gate [$block findInst spare_48_nand2_0]
set flop [$block findInst spare_48_dfrbpq_0]
foreach inst [list $gate $flop] {
  if { $inst eq "NULL" } {
    error "mock: spare cells of group 48 missing"
  }
  $inst setDoNotTouch 0
}

# nearest signal net driven by a logic cell outside the spares
lassign [$gate getLocation] gate_x gate_y
set best ""
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] || [[$inst getMaster] isFiller] || [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
  if { $best ne "" && $distance >= [lindex $best 1] } {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { [$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial] } {
      set best [list $net $distance [$inst getName]]
      break
    }
  }
}
set signal [lindex $best 0]
puts "mock: spare_48_nand2_0/A joins [$signal getName], driven by [lindex $best 2]"

# cut the ties and connect
set tie_nets {}
foreach term [list [$gate findITerm A] [$flop findITerm D]] {
  set net [$term getNet]
  $net setDoNotTouch 0
  lappend tie_nets $net
  $term disconnect
}
[$gate findITerm A] connect $signal
set new_net [odb::dbNet_create $block eco_mock_nand]
[$gate findITerm Y] connect $new_net
[$flop findITerm D] connect $new_net

# the flip-flop takes a register's name and keeps its spare name in spare_origin
foreach inst [list $gate $flop] {
  odb::dbStringProperty_create $inst spare_origin [$inst getName]
}
$flop rename {u_sequencer.sticky[6]$_DFF_PN0_}

# the tie nets lose their wires, and the new net gets a short one on Metal2 and Metal3
foreach net [lsort -unique $tie_nets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set from [[$gate findITerm Y] getBBox]
set to [[$flop findITerm D] getBBox]
set x0 [expr { ([$from xMin] + [$from xMax]) / 2 }]
set y0 [expr { ([$from yMin] + [$from yMax]) / 2 }]
set x1 [expr { ([$to xMin] + [$to xMax]) / 2 }]
set y1 [expr { ([$to yMin] + [$to yMax]) / 2 }]
set wire [odb::dbWire_create $new_net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint $x0 $y0
$encoder addPoint $x0 [expr { $y0 + 1000 }]
$encoder addTechVia [$tech findVia Via2_YX]
$encoder addPoint $x1 [expr { $y0 + 1000 }]
$encoder addTechVia [$tech findVia Via2_YX]
$encoder addPoint $x1 $y1
$encoder end

switch $kind {
  good {}
  moved {
    lassign [$flop getLocation] x y
    $flop setPlacementStatus PLACED
    $flop setLocation [expr { $x + 4800 }] $y
    $flop setPlacementStatus FIRM
    puts "mock: [$flop getName] moved 4.8 um east, FIRM"
  }
  clock {
    set term [$flop findITerm CLK]
    set leaf [$term getNet]
    puts "mock: [$flop getName]/CLK cut from [$leaf getName]"
    $term disconnect
    foreach net [$block getNets] {
      if { [$net getSigType] eq "CLOCK" && $net ne $leaf && [$net getWire] ne "NULL" } {
        puts "mock: wires of clock net [$net getName] destroyed"
        odb::dbWire_destroy [$net getWire]
        break
      }
    }
  }
  cells {
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq "sg13g2_buf_1" } {
        $inst swapMaster [$db findMaster sg13g2_buf_2]
        puts "mock: [$inst getName] resized to sg13g2_buf_2"
        break
      }
    }
    set added [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] eco_mock_added]
    $added setLocation {*}[$flop getLocation]
    $added setPlacementStatus PLACED
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isFiller] } {
        puts "mock: filler [$inst getName] removed"
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  rules {
    [$block findInst spare_12_nor2_0] setDoNotTouch 0
    set reset [[$block findInst spare_12_dfrbpq_1] findITerm RESET_B]
    [$reset getNet] setDoNotTouch 0
    $reset disconnect
    [$block findNet spare_12_low_0] setDoNotTouch 0
    $reset connect [$block findNet spare_12_low_0]
    $gate setPlacementStatus PLACED
    [$block findInst spare_13_inv_0] setDoNotTouch 0
    set input [[$block findInst spare_13_inv_0] findITerm A]
    [$input getNet] setDoNotTouch 0
    $input disconnect
    odb::dbStringProperty_create [$block findInst spare_14_xor2_0] spare_origin spare_15_xor2_0
    puts "mock: spare_12_nor2_0 not do-not-touch, spare_12_dfrbpq_1/RESET_B on spare_12_low_0, spare_48_nand2_0 PLACED,\
      spare_13_inv_0/A open, spare_14_xor2_0 claims spare_15_xor2_0"
  }
  default {
    error "mock: unknown kind $kind"
  }
}

write_db $env(MOCK_OUT)
puts "mock: wrote $env(MOCK_OUT) ($kind)"

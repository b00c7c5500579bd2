# The tree builder can leave a clock net over the kit's fanout limit of 8 (second-level
# buffers of the search and decoder trees drove 16 in runs 019, 025 and 026). The net's driver
# is cloned beside it, on the same input net, and the loads are split by place between the
# copies, so that every load keeps its depth in the tree. Where the driver may not be cloned
# (a flow-placed root) or its input net has no load to spare, one buffer a group of 8 is put
# in, as before.
set block [ord::get_db_block]
set split_count 0

proc clock_fanout_loads { net } {
  set loads {}
  foreach term [$net getITerms] {
    if { [$term isInputSignal] } {
      lassign [[$term getInst] getLocation] x y
      lappend loads [list $term $x $y]
    }
  }
  return $loads
}

# loads sorted along the wider side of their box, cut into groups of at most 8
proc clock_fanout_groups { loads } {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set index 1
  if { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] } {
    set index 2
  }
  set loads [lsort -integer -index $index $loads]
  set count [expr { ([llength $loads] + 7) / 8 }]
  set size [expr { ([llength $loads] + $count - 1) / $count }]
  set groups {}
  for { set first 0 } { $first < [llength $loads] } { incr first $size } {
    lappend groups [lrange $loads $first [expr { $first + $size - 1 }]]
  }
  return $groups
}

foreach inst [$block getInsts] {
  if { ![regexp {^(clkbuf_|clock_split_)} [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads [clock_fanout_loads $net]
  if { [llength $loads] <= 8 } {
    continue
  }
  set groups [clock_fanout_groups $loads]
  set input [[$inst findITerm A] getNet]
  set spare [expr { 8 - [llength [clock_fanout_loads $input]] }]

  if { $spare >= [llength $groups] - 1 } {
    foreach group [lrange $groups 1 end] {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set clone [odb::dbInst_create $block [$inst getMaster] clock_split_[incr split_count]]
      $clone setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $clone setPlacementStatus PLACED
      set clone_net [odb::dbNet_create $block clock_split_net_$split_count]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect $input
      [$clone findITerm X] connect $clone_net
      foreach load $group {
        set term [lindex $load 0]
        $term disconnect
        $term connect $clone_net
      }
    }
    puts "clock_fanout: [$net getName] had [llength $loads] loads, driver cloned to [llength $groups] copies"
    continue
  }

  foreach group $groups {
    set pins {}
    foreach load $group {
      lappend pins [get_pins [[lindex $load 0] getName]]
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name clock_split_[incr split_count] \
      -net_name clock_split_net_$split_count
  }
  puts "clock_fanout: [$net getName] had [llength $loads] loads, now [llength $groups] buffers below it"
}
global_connect

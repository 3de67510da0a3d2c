# ====================================================================
# clock_fix.tcl   Split of slow clock leaves after the tree
# ====================================================================

# Sourced after the tree is built and the SDC read against it, with
# placement parasitics. Clock wires routed on M4 and M5 came out about 1.4
# times slower at their sinks than this estimate on the first routed
# layout, so leaves are held to FEQ_CLOCK_LEAF_SLEW at SS, well under the
# 60 ps that sign-off allows at TT.

set block [ord::get_db_block]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# --------------------------------------------------------------------
# Slow leaves
# --------------------------------------------------------------------

# A leaf buffer whose registers see a slow edge is split: a copy fed from
# the same net takes the half of its sinks on the far side of the leaf's
# longer axis.
set slew_limit $::env(FEQ_CLOCK_LEAF_SLEW)
set split 0

for {set pass 1} {$pass <= 2} {incr pass} {
  set slews [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set slews [sta::sta_to_db_pin $pin] [get_property $pin slew_max]
  }

  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks {}
    set slow 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      lappend sinks $pin
      if {[dict exists $slews $pin] && [dict get $slews $pin] > $slew_limit} {
        set slow 1
      }
    }
    if {[llength $sinks] >= 4 && $slow} {
      lappend leaves [list $net $driver $sinks]
    }
  }
  puts "CLOCK FIX: pass $pass, [llength $leaves] leaves to split"
  if {[llength $leaves] == 0} {
    break
  }

  foreach leaf $leaves {
    lassign $leaf net driver sinks
    set xs {}
    set ys {}
    set located {}
    foreach pin $sinks {
      lassign [$pin getAvgXY] found x y
      lappend located [list $pin $x $y]
      lappend xs $x
      lappend ys $y
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$wide ? 1 : 2}]
    set ranked [lsort -integer -index $axis $located]
    set half [expr {[llength $ranked] / 2}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set near [lrange $ranked 0 [expr {$half - 1}]]
    set far  [lrange $ranked $half end]
    set driver_axis [expr {$wide ? $driver_x : $driver_y}]
    if {abs([lindex $near 0 $axis] - $driver_axis) > abs([lindex $far end $axis] - $driver_axis)} {
      lassign [list $far $near] near far
    }

    set sum_x 0
    set sum_y 0
    foreach item $far {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set source [$driver getInst]
    set copy [odb::dbInst_create $block [$source getMaster] clock_split_buffer_$split]
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$source findITerm A] getNet]
    set new_net [odb::dbNet_create $block clock_split_net_$split]
    $new_net setSigType CLOCK
    [$copy findITerm Y] connect $new_net
    foreach item $far {
      set pin [lindex $item 0]
      $pin disconnect
      $pin connect $new_net
    }
    incr split
  }
  global_connect
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  estimate_parasitics -placement
}
puts "CLOCK FIX: $split leaves split"

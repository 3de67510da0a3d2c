# ====================================================================
# clock_fix.tcl   Slow clock nets and port register leaves
# ====================================================================

# Sourced after the tree is built and the SDC read against it, with
# placement parasitics. On run 6 the placement estimate of every register
# clock arrival came within 3.7 ps (one sigma) of the extracted one, with
# the estimate 20 ps late on average, so the skew that sign-off saw was
# already in the tree as built (runs/clock_tree.rst).

set block [ord::get_db_block]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc sink_pins {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc pin_slew {pin} {
  set sta_pin [get_pins -quiet [$pin getName]]
  if {$sta_pin eq ""} {
    return 0.0
  }
  return [get_property $sta_pin slew_max]
}

proc legalize {} {
  global_connect
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  estimate_parasitics -placement
}

# --------------------------------------------------------------------
# Slow clock nets
# --------------------------------------------------------------------

# A buffered clock net whose sinks see a slow edge is split: a copy of its
# buffer, fed from the same net, takes the half of its sinks on the far
# side of the net's longer axis. The sinks are registers on a leaf and
# buffers higher up. The tree builder left upper nets of 100 to 140 um with
# one buffer on run 6, whose far buffers saw 100 to 175 ps at SS and made
# their registers up to 90 ps late.
proc split_slow_nets {slew_limit} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set sinks [sink_pins $net]
      if {[llength $sinks] < 4} {
        continue
      }
      foreach pin $sinks {
        if {[pin_slew $pin] > $slew_limit} {
          lappend nets [list $net $driver $sinks]
          break
        }
      }
    }
    puts "CLOCK FIX: pass $pass, [llength $nets] nets to split"
    if {[llength $nets] == 0} {
      break
    }

    foreach item $nets {
      lassign $item net driver sinks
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
      foreach entry $far {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set source [$driver getInst]
      set copy [odb::dbInst_create $block [$source getMaster] clock_split_buffer_$::feq_split]
      $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [[$source findITerm A] getNet]
      set new_net [odb::dbNet_create $block clock_split_net_$::feq_split]
      $new_net setSigType CLOCK
      [$copy findITerm Y] connect $new_net
      foreach entry $far {
        set pin [lindex $entry 0]
        $pin disconnect
        $pin connect $new_net
      }
      incr ::feq_split
    }
    legalize
  }
}

set ::feq_split 0
split_slow_nets $::env(FEQ_CLOCK_LEAF_SLEW)
puts "CLOCK FIX: $::feq_split nets split"

# --------------------------------------------------------------------
# Port registers
# --------------------------------------------------------------------

# Registers on port paths must lie within FEQ_PORT_SKEW_TARGET of the mean
# register arrival of clk. A late group on one leaf moves to a new leaf
# buffer at its centre, fed from a net further up the same branch, so
# never across a clock gate. Each level up is tried with an estimate, and
# the one that brings the group nearest the mean is kept.
set port_target $::env(FEQ_PORT_SKEW_TARGET)

proc slow_arrivals {} {
  dict get [feq_clock_arrivals] slow
}

proc mean_of {arrivals} {
  expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}
}

set arrivals [slow_arrivals]
set port_registers [dict create]
dict for {name inst} [feq_port_registers] {
  if {[dict exists $arrivals $name]} {
    dict set port_registers $name $inst
  }
}
puts "CLOCK FIX: [dict size $port_registers] port registers on clk"

proc late_groups {registers arrivals target} {
  set mean [mean_of $arrivals]
  set groups [dict create]
  dict for {name inst} $registers {
    if {[dict get $arrivals $name] > $mean + $target} {
      set net [[$inst findITerm CLK] getNet]
      dict lappend groups [$net getName] $inst
    }
  }
  return $groups
}

# Nets above a leaf, up to the output of its gate or the clock root
proc branch_nets {net} {
  set nets {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $nets
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
}

# Late arrival at SS of each register of a group, by the timer alone, so
# that a trial needs no pass over the whole tree
proc late_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [get_property [clock_pin_of $inst] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $insts]}]
}

proc late_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc connect_clocks {insts net} {
  foreach inst $insts {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
}

proc new_leaf {master source x y name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return [list $buffer $net]
}

proc clock_pin_of {inst} {
  get_pins [[$inst findITerm CLK] getName]
}

proc gate_above {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Each round moves late port leaves, then hangs gates higher, then splits
# the nets that the moves have slowed. The split moves the mean, so the
# second round measures again.
set moved 0
set rehung 0
for {set round 1} {$round <= 2} {incr round} {
  set arrivals [slow_arrivals]
  set mean [mean_of $arrivals]
  set groups [late_groups $port_registers $arrivals $port_target]
  puts [format "CLOCK FIX: mean arrival %.1f ps, %d late groups" $mean [dict size $groups]]
  dict for {leaf_name insts} $groups {
    set leaf [$block findNet $leaf_name]
    set master [[[driver_of $leaf] getInst] getMaster]
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [[$inst findITerm CLK] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $insts]}]
    set centre_y [expr {$sum_y / [llength $insts]}]

    set target [late_mean]
    set before [late_arrival $insts]
    set best_source ""
    set best_error [expr {abs($before - $target)}]
    set best_arrival $before
    foreach source [lrange [branch_nets $leaf] 0 2] {
      lassign [new_leaf $master $source $centre_x $centre_y port_clock_trial] buffer net
      connect_clocks $insts $net
      estimate_parasitics -placement
      set arrival [late_arrival $insts]
      puts [format "CLOCK FIX: %-40s from %-40s %.1f ps, %.1f ps before, mean %.1f ps" \
        $leaf_name [$source getName] $arrival $before $target]
      connect_clocks $insts $leaf
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      if {abs($arrival - $target) < $best_error} {
        set best_source $source
        set best_error [expr {abs($arrival - $target)}]
        set best_arrival $arrival
      }
      if {$arrival < $target} {
        break
      }
    }

    if {$best_source eq ""} {
      continue
    }
    lassign [new_leaf $master $best_source $centre_x $centre_y port_clock_buffer_$moved] buffer net
    connect_clocks $insts $net
    if {[llength [sink_pins $leaf]] == 0} {
      odb::dbInst_destroy [[driver_of $leaf] getInst]
      odb::dbNet_destroy $leaf
    }
    puts [format "CLOCK FIX: %d registers of %s fed from %s, %.1f ps to %.1f ps" \
      [llength $insts] $leaf_name [$best_source getName] $before $best_arrival]
    incr moved
  }
  legalize


  # A clock gate whose port registers are still late, or whose other
  # registers are twice as late, is hung further up its own branch. That
  # moves its whole domain earlier.
  set arrivals [slow_arrivals]
  set mean [mean_of $arrivals]
  set gates [dict create]
  dict for {name time} $arrivals {
    set limit [expr {[dict exists $port_registers $name] ? $port_target : 2 * $port_target}]
    if {$time > $mean + $limit} {
      set inst [$block findInst $name]
      set gate [gate_above [[$inst findITerm CLK] getNet]]
      if {$gate ne "NULL"} {
        dict lappend gates [$gate getName] $inst
      }
    }
  }
  puts "CLOCK FIX: [dict size $gates] gates above late registers"
  dict for {gate_name insts} $gates {
    set pin [[$block findInst $gate_name] findITerm CLK]
    set home [$pin getNet]
    set target [late_mean]
    set before [late_arrival $insts]
    set best_net $home
    set best_error [expr {abs($before - $target)}]
    set best_arrival $before
    foreach source [lrange [branch_nets $home] 0 2] {
      $pin disconnect
      $pin connect $source
      estimate_parasitics -placement
      set arrival [late_arrival $insts]
      puts [format "CLOCK FIX: gate %-36s on %-36s %.1f ps, %.1f ps before, mean %.1f ps" \
        $gate_name [$source getName] $arrival $before $target]
      $pin disconnect
      $pin connect $home
      if {abs($arrival - $target) < $best_error} {
        set best_net $source
        set best_error [expr {abs($arrival - $target)}]
        set best_arrival $arrival
      }
      if {$arrival < $target} {
        break
      }
    }
    if {$best_net ne $home} {
      $pin disconnect
      $pin connect $best_net
      puts [format "CLOCK FIX: gate %s hung on %s, %.1f ps to %.1f ps" $gate_name [$best_net getName] \
        $before $best_arrival]
      incr rehung
    }
  }
  estimate_parasitics -placement
  puts "CLOCK FIX: $rehung gates hung higher"

  # The moves load nets higher up the tree, which are split again where
  # their sinks have become slow. On run 7 a gate hung on a split net left
  # a leaf 144 ps at SS and its registers 95 ps late.
  split_slow_nets $::env(FEQ_CLOCK_LEAF_SLEW)
  puts "CLOCK FIX: $::feq_split nets split in all"
}

set arrivals [slow_arrivals]
set mean [mean_of $arrivals]
set worst 0.0
dict for {name inst} $port_registers {
  set offset [expr {abs([dict get $arrivals $name] - $mean)}]
  if {$offset > $worst} {
    set worst $offset
  }
}
puts [format "CLOCK FIX: %d port leaves moved, port registers within %.1f ps of the mean %.1f ps" \
  $moved $worst $mean]

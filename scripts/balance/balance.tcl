# ====================================================================
# balance.tcl   Gate domains and register leaves balanced on clk
# ====================================================================

# Sourced after clock_fix.tcl with placement parasitics. A cell is only
# ever hung on a net whose first gate above is its own, so no register
# leaves its gate.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set half_window  [env_or FEQ_BALANCE_HALF_WINDOW 28.0]
set gate_slack   [env_or FEQ_BALANCE_GATE_SLACK  8.0]
set reach        [env_or FEQ_BALANCE_REACH       30.0]
set max_sinks    [env_or FEQ_BALANCE_MAX_SINKS   16]
set net_slew     [env_or FEQ_BALANCE_NET_SLEW    30.0]
set cell_cost    [env_or FEQ_BALANCE_CELL_COST   6.0]
set stage_delay  [env_or FEQ_BALANCE_STAGE_DELAY 18.0]
set rounds       [env_or FEQ_BALANCE_ROUNDS      12]
set delay_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

# --------------------------------------------------------------------
# Tree queries
# --------------------------------------------------------------------

proc balance_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc balance_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc balance_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc balance_is_register {pin} {
  expr {[[$pin getMTerm] getName] eq "CLK" &&
        [string match SDFH* [[[$pin getInst] getMaster] getName]]}
}

# Tree cells from a net up to the root, nearest first
proc balance_chain {net} {
  global chain_cache
  set key [$net getName]
  if {[info exists chain_cache($key)]} {
    return $chain_cache($key)
  }
  set driver [balance_driver $net]
  set chain {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      set chain [concat [list $inst] [balance_chain [[balance_input $inst] getNet]]]
    }
  }
  set chain_cache($key) $chain
  return $chain
}

# First gate above a net, or the clock net at the root
proc balance_domain {net} {
  set chain [balance_chain $net]
  foreach inst $chain {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  if {[llength $chain] == 0} {
    return [$net getName]
  }
  return [[[balance_input [lindex $chain end]] getNet] getName]
}

proc balance_root {net} {
  set chain [balance_chain $net]
  if {[llength $chain] == 0} {
    return [$net getName]
  }
  return [[[balance_input [lindex $chain end]] getNet] getName]
}

# --------------------------------------------------------------------
# Snapshot of the tree
# --------------------------------------------------------------------

# Fills the global arrays of one round: register arrivals, the registers
# below each movable cell, and every clock net with its sinks.
proc balance_snapshot {} {
  global block arrival unit_registers unit_depth nets chain_cache
  array unset chain_cache
  array unset arrival
  array unset unit_registers
  array unset unit_depth
  array unset nets

  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [balance_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} {
      continue
    }
    set sinks {}
    set registers 0
    set worst_slew 0.0
    set on_clk [expr {[balance_root $net] eq "clk"}]
    foreach pin [$net getITerms] {
      if {[[[$pin getInst] getMaster] isBlock]} {
        set worst_slew inf
      }
      if {![$pin isInputSignal]} {
        continue
      }
      set name [$pin getName]
      lassign [[$pin getInst] getLocation] x y
      set time [balance_arrival $name]
      if {$time eq ""} {
        continue
      }
      set slew [get_property [get_pins $name] slew_max]
      set worst_slew [expr {max($worst_slew, $slew)}]
      lappend sinks [list $x $y $time]
      if {$on_clk && [balance_is_register $pin]} {
        incr registers
        set inst [$pin getInst]
        set arrival([$inst getName]) $time
        set depth 0
        foreach unit [balance_chain $net] {
          lappend unit_registers([$unit getName]) [$inst getName]
          incr depth
        }
      }
    }
    set nets([$net getName]) [list [balance_domain $net] $sinks $registers $worst_slew]
  }

  foreach name [array names unit_registers] {
    set unit_depth($name) [llength [balance_chain [[balance_input [$block findInst $name]] getNet]]]
  }
}

proc balance_stats {names} {
  global arrival
  set times {}
  foreach name $names {
    lappend times $arrival($name)
  }
  set times [lsort -real $times]
  list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

# Nearest sink of a net to a point, as {distance arrival} in um and ps
proc balance_nearest {net_name x y} {
  global nets dbu
  set best inf
  set time 0.0
  foreach sink [lindex $nets($net_name) 1] {
    lassign $sink sx sy st
    set distance [expr {double(abs($sx - $x) + abs($sy - $y)) / $dbu}]
    if {$distance < $best} {
      set best $distance
      set time $st
    }
  }
  list $best $time
}

# --------------------------------------------------------------------
# Moves
# --------------------------------------------------------------------

set balance_index 0

proc balance_buffer {master source x y} {
  global block balance_index
  set buffer [odb::dbInst_create $block $master balance_buffer_$balance_index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block balance_net_$balance_index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  incr balance_index
  return $net
}

proc balance_hang {pin net} {
  $pin disconnect
  $pin connect $net
}

# Best move of one cell towards a shift, as {error kind net cells shift}.
# Kinds are a net of the same domain, a copy of that net's buffer fed
# from its input, or delay buffers on the present net.
proc balance_choice {unit shift} {
  global block nets reach max_sinks net_slew cell_cost stage_delay bias
  set inst [$block findInst $unit]
  set pin [balance_input $inst]
  set home [[$pin getNet] getName]
  set domain [lindex $nets($home) 0]
  set now [balance_arrival [$pin getName]]
  lassign [$inst getLocation] x y

  set best [list [expr {abs($shift)}] none "" 0 0.0]
  foreach net_name [array names nets] {
    lassign $nets($net_name) net_domain sinks registers worst_slew
    if {$net_domain ne $domain || $net_name eq $home || ![balance_free $net_name $inst]} {
      continue
    }
    if {[llength $sinks] >= $max_sinks || $worst_slew > $net_slew} {
      continue
    }
    lassign [balance_nearest $net_name $x $y] distance time
    if {$distance > $reach} {
      continue
    }
    set moved [expr {$time - $now + $bias}]
    set error [expr {abs($moved - $shift) + 0.05 * $distance}]
    if {$error < [lindex $best 0]} {
      set best [list $error net $net_name 0 $moved]
    }

    # The copy sees a light load, so it leads the net's own sinks.
    set driver [[balance_driver [$block findNet $net_name]] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set source [[[$driver findITerm A] getNet] getName]
    if {![info exists nets($source)] || [llength [lindex $nets($source) 1]] >= $max_sinks ||
        ![balance_free $source $inst]} {
      continue
    }
    lassign [balance_nearest $source $x $y] distance input_time
    if {$distance > $reach} {
      continue
    }
    set moved [expr {$time - $now - 3.0 + $bias}]
    set error [expr {abs($moved - $shift) + 0.05 * $distance + $cell_cost}]
    if {$error < [lindex $best 0]} {
      set best [list $error copy $net_name 1 $moved]
    }
  }

  if {$shift > $stage_delay / 2} {
    set cells [expr {max(1, int(round($shift / $stage_delay)))}]
    set moved [expr {$cells * $stage_delay}]
    set error [expr {abs($moved - $shift) + $cells * $cell_cost}]
    if {$error < [lindex $best 0]} {
      set best [list $error delay $home $cells $moved]
    }
  }
  return $best
}

# A net can take a new sink when it lies outside the cell's own subtree,
# has taken none in this round, and no cell above it has moved in this
# round. Several gates hung on one leaf in one round slowed it by 10 to
# 20 ps against the estimate.
proc balance_free {net_name inst} {
  global block loaded moved_units
  if {[info exists loaded($net_name)]} {
    return 0
  }
  foreach above [balance_chain [$block findNet $net_name]] {
    if {$above eq $inst || [info exists moved_units([$above getName])] ||
        [info exists loaded([[[balance_input $above] getNet] getName])]} {
      return 0
    }
  }
  return 1
}

proc balance_apply {unit kind net_name cells} {
  global block delay_master loaded moved_units
  set moved_units($unit) 1
  set loaded($net_name) 1
  set loaded([[[balance_input [$block findInst $unit]] getNet] getName]) 1
  set inst [$block findInst $unit]
  set pin [balance_input $inst]
  lassign [$inst getLocation] x y
  switch -- $kind {
    net {
      balance_hang $pin [$block findNet $net_name]
    }
    copy {
      set driver [[balance_driver [$block findNet $net_name]] getInst]
      set source [[$driver findITerm A] getNet]
      set loaded([$source getName]) 1
      set net [balance_buffer [$driver getMaster] $source $x $y]
      balance_hang $pin $net
    }
    delay {
      set net [$block findNet $net_name]
      for {set i 0} {$i < $cells} {incr i} {
        set net [balance_buffer $delay_master $net $x $y]
      }
      balance_hang $pin $net
    }
  }
}

proc balance_register_skew {} {
  global arrival
  set times [lsort -real [lmap name [array names arrival] {set arrival($name)}]]
  list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

# --------------------------------------------------------------------
# Rounds
# --------------------------------------------------------------------

# The target starts below the mean so that the moves lower it, and it
# follows the mean down whenever a round ends above the first mean.
estimate_parasitics -placement
balance_snapshot
lassign [balance_register_skew] first_min first_mean first_max
set target [expr {$first_mean - 4.0}]
set mean_now $first_mean
set best_skew [expr {$first_max - $first_min}]
set log [open [env_or FEQ_BALANCE_LOG balance_moves.txt] w]
puts $log [format "%-5s %-52s %-5s %-46s %5s %9s %9s" round cell kind net regs "shift" "want"]
puts [format "BALANCE: start mean %.1f ps, skew %.1f ps, target %.1f ps" $first_mean $best_skew $target]

# The bias is the mean error of the previous round's estimates. The new
# sink and its wire slow the net, which the nearest sink does not show.
set bias 0.0
set best_outside inf
set moved_cells 0
set stalled 0
for {set round 1} {$round <= $rounds} {incr round} {
  set low  [expr {$target - $half_window}]
  set high [expr {$target + $half_window}]

  # Gates first, outer before inner, then register leaf buffers. A cell
  # below one that has moved in this round waits for the next.
  set gates {}
  set leaves {}
  foreach unit [array names unit_registers] {
    set master [[[$block findInst $unit] getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [list $unit $unit_depth($unit)]
    } elseif {[string match BUF* $master]} {
      set net [[[$block findInst $unit] findITerm Y] getNet]
      if {[lindex $nets([$net getName]) 2] > 0 && $unit_depth($unit) > 1} {
        lappend leaves [list $unit $unit_depth($unit)]
      }
    }
  }
  set order {}
  foreach group [list $gates $leaves] {
    set ranked {}
    foreach item $group {
      lassign [balance_stats $unit_registers([lindex $item 0])] early mean late
      lappend ranked [list {*}$item [expr {$mean > $target ? 0 : 1}]]
    }
    lappend order {*}[lsort -integer -index 2 [lsort -integer -index 1 $ranked]]
  }

  # Register-weighted shift of the round, in ps times registers. An early
  # cell is moved later only while the late cells moved so far pay for it.
  set weighted [expr {($first_mean - $mean_now) * [array size arrival]}]

  array unset taken
  array unset loaded
  array unset moved_units
  set placed {}
  set moves 0
  foreach item $order {
    set unit [lindex $item 0]
    set registers $unit_registers($unit)
    set busy 0
    foreach name $registers {
      if {[info exists taken($name)]} {
        set busy 1
        break
      }
    }
    set home [[[balance_input [$block findInst $unit]] getNet] getName]
    if {$busy || ![balance_free $home $unit]} {
      continue
    }
    lassign [balance_stats $registers] early mean late
    set is_gate [string match ICG* [[[$block findInst $unit] getMaster] getName]]
    set off_window [expr {$late > $high || $early < $low}]
    if {!$off_window && !($is_gate && abs($mean - $target) > $gate_slack)} {
      continue
    }

    set shift [expr {$target - $mean}]
    if {$late - $early <= 2 * $half_window} {
      set shift [expr {min(max($shift, $low - $early), $high - $late)}]
    } else {
      set shift [expr {$target - ($early + $late) / 2.0}]
    }
    lassign [balance_choice $unit $shift] error kind net_name cells moved
    if {$kind eq "none" || abs($moved - $shift) > max(4.0, 0.4 * abs($shift))} {
      continue
    }
    if {$late - $early <= 2 * $half_window &&
        ($late + $moved > $high + 2.0 || $early + $moved < $low - 2.0)} {
      continue
    }
    set cost [expr {$moved * [llength $registers]}]
    if {$moved > 0 && $cost > $weighted} {
      continue
    }
    set weighted [expr {$weighted - $cost}]
    balance_apply $unit $kind $net_name $cells
    lappend placed [list $unit $mean $moved]
    puts $log [format "%-5d %-52s %-5s %-46s %5d %9.1f %9.1f" $round $unit $kind $net_name \
      [llength $registers] $moved $shift]
    foreach name $registers {
      set taken($name) 1
    }
    incr moves
    incr moved_cells $cells
  }
  flush $log

  if {$moves > 0 && $moved_cells > 0} {
    global_connect
    detailed_placement
  }
  estimate_parasitics -placement
  balance_snapshot
  set errors {}
  foreach item $placed {
    lassign $item unit old_mean moved
    lassign [balance_stats $unit_registers($unit)] early new_mean late
    lappend errors [expr {$new_mean - $old_mean - $moved}]
  }
  if {[llength $errors] > 0} {
    set errors [lsort -real $errors]
    set worst_early [lindex $errors 0]
    set worst_late [lindex $errors end]
    set average [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
    puts [format "BALANCE: round %d, achieved minus estimated shift %.1f to %.1f ps, mean %.1f ps" \
      $round $worst_early $worst_late $average]
    set bias [expr {$bias + $average}]
  }
  lassign [balance_register_skew] new_min mean new_max
  set mean_now $mean
  set skew [expr {$new_max - $new_min}]
  puts [format "BALANCE: round %d, %d moves, %d cells, mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
    $round $moves $moved_cells $mean $new_min $new_max $skew]
  if {$mean > $first_mean - 1.0} {
    set target [expr {$target - ($mean - $first_mean + 2.0)}]
  }
  if {$moves == 0} {
    break
  }
  # Progress is counted in registers outside the window, because the
  # skew is set by a few cells that wait for their branch to be free.
  set outside 0
  foreach name [array names arrival] {
    if {$arrival($name) < $low || $arrival($name) > $high} {
      incr outside
    }
  }
  puts "BALANCE: round $round, $outside registers outside the window"
  if {$outside < $best_outside} {
    set best_outside $outside
    set stalled 0
  } else {
    incr stalled
    if {$stalled >= 3} {
      break
    }
  }
}
close $log
puts [format "BALANCE: %d new cells, skew %.1f ps" $moved_cells $skew]

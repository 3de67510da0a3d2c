# ====================================================================
# eco.tcl   Timing repair on the routed database
# ====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FEQ_FLOW)/report.tcl

# The routed base run is read from its own results folder, and the
# repaired database is written as this variant's 6_1_fill.
set source ../$::env(FEQ_ECO_SOURCE)
load_design $source/6_final.odb $source/6_final.sdc

foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/$source/6_final.spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

feq_report_stage 6_eco_before

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Late registers at SS
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set times [dict create]
set sta_pins [dict create]
dict for {pin corners} $arrivals {
  set db_pin [sta::sta_to_db_pin $pin]
  dict set times $db_pin [expr {1e12 * [dict get $corners slow]}]
  dict set sta_pins $db_pin $pin
}
set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
set late_limit [expr {$mean + $::env(FEQ_ECO_LATE)}]
puts [format "ECO: mean register clock arrival %.1f ps at SS" $mean]

# Gates above late registers
# A register gate of the smallest size that feeds late registers is
# upsized, since its delay into the subtree makes most of their lateness.
set gates [dict create]
dict for {pin time} $times {
  if {$time <= $late_limit} {
    continue
  }
  set net [$pin getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      dict set gates [$driver getName] $driver
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
set stronger [[ord::get_db] findMaster $::env(FEQ_ECO_GATE)]
dict for {name gate} $gates {
  if {[string match ICGx1_* [[$gate getMaster] getName]]} {
    puts "ECO: $name [[$gate getMaster] getName] to [$stronger getName]"
    $gate swapMaster $stronger
  }
}

# Clock leaves
# A leaf whose registers see a slow clock edge or arrive late at SS is
# split: a copy of its buffer, fed from the same net, takes the registers
# beyond the median distance from the driver.
set max_clock_slew $::env(FEQ_ECO_CLOCK_SLEW)
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set sinks {}
  set slowest 0.0
  set latest 0.0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {[dict exists $times $pin]} {
      lappend sinks $pin
      set slowest [expr {max($slowest, [get_property [dict get $sta_pins $pin] slew_max])}]
      set latest  [expr {max($latest, [dict get $times $pin])}]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 4} {
    continue
  }
  if {$slowest <= $max_clock_slew && $latest <= $late_limit} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set ranked {}
  foreach pin $sinks {
    lassign [$pin getAvgXY] found x y
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $pin $x $y]
  }
  set far [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach item $far {
    set sum_x [expr {$sum_x + [lindex $item 2]}]
    set sum_y [expr {$sum_y + [lindex $item 3]}]
  }
  set copy [odb::dbInst_create $block [$driver getMaster] eco_clock_buffer_$split]
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set leaf [odb::dbNet_create $block eco_clock_net_$split]
  $leaf setSigType CLOCK
  [$copy findITerm Y] connect $leaf
  foreach item $far {
    set pin [lindex $item 1]
    $pin disconnect
    $pin connect $leaf
  }
  puts [format "ECO: %-44s slew %5.1f ps, arrival %5.1f ps, %d of %d registers moved" \
    [$net getName] $slowest $latest [llength $far] [llength $sinks]]
  incr split
}
global_connect

# Electrical and timing repair
repair_design_helper
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Nets on every new, resized or moved cell lose their wires, so that the
# detailed router takes them up again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# --------------------------------------------------------------------
# Route and fill
# --------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin that lost its access points
# to a new neighbour, although its net was not touched. That net is then
# unrouted as well and the router runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt == 3 || [llength $pins] == 0} {
    error $message
  }
  foreach {line name} $pins {
    set pin [$block findITerm $name]
    if {$pin eq "NULL"} {
      error "$message: no pin $name"
    }
    set net [$pin getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: [$net getName] unrouted after DRT-1231 on $name"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc

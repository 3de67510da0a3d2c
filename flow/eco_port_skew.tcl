# ====================================================================
# eco_port_skew.tcl   Port register clock skew ECO by threshold swap
# ====================================================================
#
# POST_DENSITY_FILL_TCL: density_fill.tcl has loaded 5_route.odb and
# copied it to 6_1_fill.odb. While a port register's clock arrives more
# than FEQ_ECO_PORT_SKEW ps after the mean at either corner, the nearest
# clock buffer above it that still has an LVT or RVT master takes its SLVT
# twin. A twin has the same size and pins, so the routing stays as it is.
# A swap is undone when it leaves the worst port skew no better, or takes
# the worst setup or hold slack of a corner below its value before the ECO.

source $::env(FEQ_FLOW)/report.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_eco.spef
write_spef $spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
file delete $spef
feq_report_stage 6_0_eco_before

proc feq_eco_slack {corner kind} {
  return [expr {1e12 * [sta::worst_slack_scene $corner $kind]}]
}

# The SLVT twin of a standard cell, if it has the same size and pins
proc feq_eco_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]
      || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  foreach term [$master getMTerms] {
    if {[$twin findMTerm [$term getName]] eq "NULL"} {
      return NULL
    }
  }
  return $twin
}

# Worst distance of a port register's clock arrival from the mean, in ps,
# as {distance corner register signed_distance}
proc feq_eco_port_skew {ports} {
  set worst {0.0 "" "" 0.0}
  dict for {corner times} [feq_clock_arrivals] {
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict for {name inst} $ports {
      if {![dict exists $times $name]} {
        continue
      }
      set distance [expr {[dict get $times $name] - $mean}]
      if {abs($distance) > [lindex $worst 0]} {
        set worst [list [expr {abs($distance)}] $corner $name $distance]
      }
    }
  }
  return $worst
}

# Buffers and inverters of the clock tree above a register, nearest first
proc feq_eco_clock_path {inst} {
  set cells {}
  set pin [$inst findITerm CLK]
  while {$pin ne "NULL"} {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set pin [$driver findITerm A]
  }
  return $cells
}

# --------------------------------------------------------------------
# Swaps
# --------------------------------------------------------------------

set limit $::env(FEQ_ECO_PORT_SKEW)
set ports [feq_port_registers]
set floors [dict create]
foreach corner [sta::scenes] {
  dict set floors $corner max [feq_eco_slack $corner max]
  dict set floors $corner min [feq_eco_slack $corner min]
}
set skew_before [feq_eco_port_skew $ports]
puts [format "ECO: port skew %.2f ps at %s (%s) before the swap" \
  [lindex $skew_before 0] [lindex $skew_before 1] [lindex $skew_before 2]]

set refused [dict create]
set swaps {}
set skew $skew_before
for {set step 1} {$step <= 20} {incr step} {
  lassign $skew distance corner name signed
  if {$distance <= $limit} {
    break
  }
  if {$signed < 0} {
    puts [format "ECO: %s is %.2f ps ahead of the mean at %s, which a faster twin cannot mend" \
      $name $distance $corner]
    break
  }

  set candidate NULL
  foreach cell [feq_eco_clock_path [$block findInst $name]] {
    if {![dict exists $refused [$cell getName]] && [feq_eco_twin [$cell getMaster]] ne "NULL"} {
      set candidate $cell
      break
    }
  }
  if {$candidate eq "NULL"} {
    puts "ECO: no clock buffer left to swap above $name"
    break
  }

  set old [$candidate getMaster]
  $candidate swapMaster [feq_eco_twin $old]
  set next [feq_eco_port_skew $ports]
  set reason ""
  if {[lindex $next 0] >= $distance} {
    set reason [format "port skew %.2f ps" [lindex $next 0]]
  }
  dict for {scene floor} $floors {
    foreach kind {max min} {
      set slack [feq_eco_slack $scene $kind]
      if {$slack < [dict get $floor $kind]} {
        set reason [format "%s slack %.2f ps at %s" [expr {$kind eq "max" ? "setup" : "hold"}] $slack $scene]
      }
    }
  }
  if {$reason ne ""} {
    $candidate swapMaster $old
    dict set refused [$candidate getName] 1
    puts "ECO: [$candidate getName] kept as [$old getName], since the swap gives $reason"
    continue
  }

  lappend swaps [list [$candidate getName] [$old getName] [[$candidate getMaster] getName]]
  puts [format "ECO: %s %s -> %s, port skew %.2f -> %.2f ps (%s at %s)" \
    [$candidate getName] [$old getName] [[$candidate getMaster] getName] \
    $distance [lindex $next 0] [lindex $next 2] [lindex $next 1]]
  set skew $next
}

feq_report_stage 6_0_eco_after

set record [open $::env(REPORTS_DIR)/6_0_eco_swaps.txt w]
puts $record "# Clock buffers that the port skew ECO (flow/eco_port_skew.tcl) swapped to their SLVT twins"
puts $record [format "# port skew %.2f -> %.2f ps against %s ps" [lindex $skew_before 0] [lindex $skew 0] $limit]
foreach swap $swaps {
  puts $record [join $swap " "]
}
close $record

# The swaps are made on the routed database read afresh (eco_apply.tcl),
# since extraction has rewritten the wires of this session's database.
if {[llength $swaps] > 0} {
  set ::env(FEQ_ECO_IN)    $::env(RESULTS_DIR)/5_route.odb
  set ::env(FEQ_ECO_OUT)   $::env(RESULTS_DIR)/6_1_fill.odb
  set ::env(FEQ_ECO_SWAPS) $::env(REPORTS_DIR)/6_0_eco_swaps.txt
  puts [exec $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit $::env(FEQ_FLOW)/eco_apply.tcl 2>@1]
}

# ====================================================================
# eco_setup.tcl   Setup ECO on the routed database by threshold swap
# ====================================================================
#
# POST_DENSITY_FILL_TCL: density_fill.tcl has loaded 5_route.odb and
# copied it to 6_1_fill.odb. While the extracted setup slack at SS is under
# FEQ_ECO_SETUP_MARGIN, the cell with the largest delay on the worst path
# that has a faster threshold twin of the same layout takes the SLVT twin:
# logic, buffers and the launching scan flop, never a clock tree cell, and
# the capturing flop once nothing before it is left. A
# swap that takes the worst hold slack at FF under FEQ_ECO_HOLD_LIMIT is
# undone and the cell is left alone. A twin has the same size and pins, so
# the routing stays as it is, and only the GDS takes the new cells.
#
# An ECO that resized cells and routed their nets again (detailed_route on
# the routed database) started the router's first pass over the whole die
# with 810,692 markers at 30%, and was stopped (runs/clock_hold.rst).

source $::env(FEQ_FLOW)/report.tcl

set block [ord::get_db_block]
set db [ord::get_db]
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
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour]} {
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

# Cells of a path's data part with the delay of each: the launching
# register (clock to output, from its clock arrival at SS) and every cell
# after it. The capturing register is not a driver on the path.
proc feq_eco_path_cells {path_end clock_arrivals} {
  set cells {}
  set last_pin ""
  set last_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$last_pin eq ""} {
        if {[dict exists $clock_arrivals [$inst getName]]} {
          lappend cells [list $inst [expr {$arrival - [dict get $clock_arrivals [$inst getName]]}]]
        }
      } elseif {![$last_pin is_top_level_port] && [$last_pin instance] eq [$pin instance]} {
        lappend cells [list $inst [expr {$arrival - $last_arrival}]]
      }
    }
    set last_pin $pin
    set last_arrival $arrival
  }
  return $cells
}

set margin $::env(FEQ_ECO_SETUP_MARGIN)
set hold_limit $::env(FEQ_ECO_HOLD_LIMIT)
set setup_before [feq_eco_slack slow max]
set hold_before  [feq_eco_slack fast min]
puts [format "ECO: setup %.2f ps at SS, hold %.2f ps at FF before the swap" $setup_before $hold_before]
report_checks -path_delay max -scenes slow -group_path_count 8 -format end

set clock_arrivals [dict get [feq_clock_arrivals] slow]
set refused [dict create]
set swaps {}
for {set step 1} {$step <= 200} {incr step} {
  set setup [feq_eco_slack slow max]
  if {$setup >= $margin} {
    break
  }
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  set best NULL
  set best_delay -1.0
  foreach item [feq_eco_path_cells $path_end $clock_arrivals] {
    lassign $item inst delay
    if {[dict exists $refused [$inst getName]] || [feq_eco_twin [$inst getMaster]] eq "NULL"} {
      continue
    }
    if {$delay > $best_delay} {
      set best $inst
      set best_delay $delay
    }
  }
  # With every cell before it swapped, the capturing register takes its
  # twin for a shorter setup time.
  set endpoint [get_property $path_end endpoint]
  if {$best eq "NULL" && ![$endpoint is_top_level_port]} {
    set inst [sta::sta_to_db_inst [$endpoint instance]]
    if {![dict exists $refused [$inst getName]] && [feq_eco_twin [$inst getMaster]] ne "NULL"} {
      set best $inst
      set best_delay 0.0
    }
  }
  if {$best eq "NULL"} {
    puts [format "ECO: no cell left to swap on the worst path (%.2f ps to %s)" $setup \
      [get_full_name $endpoint]]
    break
  }
  set old [$best getMaster]
  $best swapMaster [feq_eco_twin $old]
  set hold [feq_eco_slack fast min]
  if {$hold < $hold_limit} {
    $best swapMaster $old
    dict set refused [$best getName] 1
    puts [format "ECO: %s kept as %s, since the swap takes hold at FF to %.2f ps" \
      [$best getName] [$old getName] $hold]
    continue
  }
  lappend swaps [list [$best getName] [$old getName] [[$best getMaster] getName]]
  puts [format "ECO: %s %s -> %s (%.1f ps on the path), setup %.2f -> %.2f ps, hold %.2f ps" \
    [$best getName] [$old getName] [[$best getMaster] getName] $best_delay \
    $setup [feq_eco_slack slow max] $hold]
}

set setup_after [feq_eco_slack slow max]
set hold_after  [feq_eco_slack fast min]
puts [format "ECO: %d cells swapped, setup %.2f ps at SS, hold %.2f ps at FF after the swap" \
  [llength $swaps] $setup_after $hold_after]
report_checks -path_delay max -scenes slow -group_path_count 8 -format end
feq_report_stage 6_0_eco_after

set record [open $::env(REPORTS_DIR)/6_0_eco_swaps.txt w]
puts $record "# Cells that the setup ECO (flow/eco_setup.tcl) swapped to their SLVT twins"
puts $record [format "# setup at SS %.2f -> %.2f ps, hold at FF %.2f -> %.2f ps" \
  $setup_before $setup_after $hold_before $hold_after]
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

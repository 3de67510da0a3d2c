# ====================================================================
# report.tcl   Timing and clock summary of a flow stage
# ====================================================================

source /opt/signoff/sdc.tcl

# Registers of clk on paths from data inputs or to outputs, by instance
proc feq_port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
                      [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} {
      continue
    }
    set inst [$db_pin getInst]
    dict set registers [$inst getName] $inst
  }
  return $registers
}

# Hold uncertainty of the SRAM clock pins in the flow, empty for the SDC's
proc feq_sram_hold_uncertainty {} {
  if {[info exists ::env(FEQ_SRAM_HOLD_UNCERTAINTY)]} {
    return $::env(FEQ_SRAM_HOLD_UNCERTAINTY)
  }
  return ""
}

# SRAM clock pins, which can carry extra hold uncertainty in the flow
proc feq_sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}

# Register clock arrivals of clk in ps, by corner and instance
proc feq_clock_arrivals {} {
  set arrivals [dict create]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all clk] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    dict for {corner time} $corners {
      dict set arrivals $corner $name [expr {1e12 * $time}]
    }
  }
  return $arrivals
}

# Slacks per corner, clock latency and skew, the slowest register clock
# pin and the cell count, written to REPORTS_DIR/NAME_summary.txt.
proc feq_report_stage {name} {
  set file $::env(REPORTS_DIR)/${name}_summary.txt
  set report [open $file w]

  puts $report "Stage $name"
  puts $report ""
  puts $report [format "%-8s %12s %12s %12s %12s" corner "setup (ps)" "setup TNS" "hold (ps)" "hold TNS"]
  foreach corner [sta::scenes] {
    puts $report [format "%-8s %12.2f %12.1f %12.2f %12.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }

  set slowest 0.0
  set slowest_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
  }
  puts $report ""
  puts $report [format "%-24s %8.1f ps at %s" "slowest clock pin" $slowest $slowest_pin]

  # Register clock arrival, gates and macros left out as at sign-off
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  puts $report ""
  puts $report [format "%-6s %-6s %8s %10s %10s %10s" clock corner registers "min (ps)" "mean (ps)" "max (ps)"]
  dict for {clock pins} $arrivals {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {1e12 * $time}]
      }
    }
    dict for {corner values} $times {
      puts $report [format "%-6s %-6s %8d %10.1f %10.1f %10.1f" $clock $corner [llength $values] \
        [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
    }
  }

  # Port registers against the mean arrival of clk
  set ports [feq_port_registers]
  puts $report ""
  puts $report [format "%-6s %10s %10s %10s  %s" corner "mean (ps)" "skew (ps)" "port (ps)" "worst port register"]
  dict for {corner times} [feq_clock_arrivals] {
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    set worst_name ""
    dict for {name inst} $ports {
      if {[dict exists $times $name] && abs([dict get $times $name] - $mean) > $worst} {
        set worst [expr {abs([dict get $times $name] - $mean)}]
        set worst_name $name
      }
    }
    puts $report [format "%-6s %10.1f %10.1f %10.1f  %s" $corner $mean \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $worst $worst_name]
  }

  set cells 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $report [format "%-24s %8d" "standard cells" $cells]
  puts $report [format "%-24s %8.1f um2" "standard-cell area" $area]
  close $report

  foreach corner [sta::scenes] {
    report_clock_latency -scenes $corner >> $file
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format end >> $file
    report_checks -scenes $corner -path_delay min -group_path_count 3 -format end >> $file
  }
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $file
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  puts [exec head -20 $file]
}

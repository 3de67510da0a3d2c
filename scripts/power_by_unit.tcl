# ====================================================================
# power_by_unit.tcl   Standard-cell power by unit and workload ratios
# ====================================================================

proc fail {message} {
  puts "power_by_unit: FAIL $message"
  exit 1
}

# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

foreach name {POWER_NETLIST POWER_LIBS POWER_SDC POWER_FULL_VCD POWER_PARTIAL_VCD POWER_IDLE_VCD
              POWER_REPORT POWER_SUMMARY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

set workloads {full partial idle}
set vcd(full)    $::env(POWER_FULL_VCD)
set vcd(partial) $::env(POWER_PARTIAL_VCD)
set vcd(idle)    $::env(POWER_IDLE_VCD)

set spef ""
if {[info exists ::env(POWER_SPEF)]} {
  set spef $::env(POWER_SPEF)
}

set inputs [list $::env(POWER_NETLIST) $::env(POWER_SDC) {*}$::env(POWER_LIBS)]
if {$spef ne ""} {
  lappend inputs $spef
}
foreach workload $workloads {
  lappend inputs $vcd($workload)
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "input $file is missing or empty"
  }
}

set scope feq_tb/dut
if {[info exists ::env(POWER_SCOPE)]} {
  set scope $::env(POWER_SCOPE)
}

# Limits of the specification, as fractions of full load
set partial_limit 0.65
set idle_limit    0.15

# --------------------------------------------------------------------
# Design at the typical corner
# --------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design feq
read_sdc $::env(POWER_SDC)

set scene [sta::cmd_scene]
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $macros] != 8} {
  fail "found [llength $macros] fakeram_256x64 instances, expected 8"
}

# --------------------------------------------------------------------
# Parasitics of the routed netlist
# --------------------------------------------------------------------

# Each unannotated driver must have no load: CTS dummy loads, unused
# inputs and spare tie cells have no wire. Anything else fails.
set parasitics "none (pin capacitance only)"
if {$spef ne ""} {
  # Clock pins take their slews from the routed tree, not ideal edges
  set_propagated_clock [all_clocks]
  read_spef $spef
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  set partly -1
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set expected $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set partly $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$partly < 0} {
        lappend unannotated $name
      }
    } elseif {[string trim $line] ne ""} {
      fail "cannot read parasitic annotation line '$line'"
    }
  }
  if {![info exists expected] || $partly < 0 || $expected != [llength $unannotated]} {
    fail "report_parasitic_annotation gave no complete driver count"
  }
  foreach name $unannotated {
    if {[get_pins -quiet $name] ne ""} {
      set net [[get_pins $name] net]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "unannotated driver $name is neither a pin nor a port"
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  set parasitics "[llength [get_nets *]] nets, [llength $unannotated] drivers without a wire and without loads"
  if {[llength $loaded] > 0} {
    set parasitics "[llength $loaded] drivers with loads have no parasitics ([join [lrange $loaded 0 4] {, }])"
  }
  if {$partly > 0} {
    append parasitics ", $partly drivers partially annotated"
  }
}

# --------------------------------------------------------------------
# Units
# --------------------------------------------------------------------

# Every instance below feq is a row, and u_front and u_back are split one
# level further. A parent's "(other)" row holds its own glue cells.
set units {}
set parents {}
foreach top_child [get_cells *] {
  set name [get_full_name $top_child]
  if {![get_property $top_child is_hierarchical]} {
    continue
  }
  if {$name in {u_front u_back}} {
    lappend parents $name
    foreach child [get_cells $name/*] {
      if {[get_property $child is_hierarchical]} {
        lappend units [get_full_name $child]
      }
    }
  } else {
    lappend units $name
  }
}
set units [lsort $units]

# The routed netlist is flat, so its cells are grouped by the instance path
# that synthesis kept in their names. Clock tree cells carry their clock
# net in their name, so they are found by the prefixes that CTS gives them.
set flat [expr {[llength $units] == 0}]
if {$flat} {
  foreach cell [get_cells *] {
    set path [split [string map {\\ {}} [get_full_name $cell]] /]
    if {[regexp {^(clkbuf_|clkload|delaybuf_)} [lindex $path 0]]
        || [regexp {^(clkbuf_|clkload|delaybuf_)} [lindex $path end]]} {
      set unit "(clock tree)"
    } elseif {[llength $path] == 1 && [regexp {^hold\d+$} [lindex $path 0]]} {
      set unit "(hold buffers)"
    } elseif {[llength $path] == 1} {
      set unit (top)
    } elseif {[lindex $path 0] in {u_front u_back}} {
      set unit [lindex $path 0]/(other)
      if {[llength $path] > 2} {
        set unit [join [lrange $path 0 1] /]
      }
    } else {
      set unit [lindex $path 0]
    }
    lappend members($unit) $cell
  }
}

proc hier_power {name} {
  global scene macros
  set power [lindex [sta::instance_power [get_cells $name] $scene] 3]
  foreach macro $macros {
    if {[string first "$name/" [get_full_name $macro]] == 0} {
      set power [expr {$power - [lindex [sta::instance_power $macro $scene] 3]}]
    }
  }
  return $power
}

proc leaf_power {cells} {
  global scene
  set power 0.0
  foreach cell $cells {
    if {![get_property $cell is_hierarchical]
        && [get_property $cell ref_name] ne "fakeram_256x64"} {
      set power [expr {$power + [lindex [sta::instance_power $cell $scene] 3]}]
    }
  }
  return $power
}

# --------------------------------------------------------------------
# Activity and power of each workload
# --------------------------------------------------------------------

# Every VCD holds the same nets, so each read replaces the last one's
# activity on every pin.
foreach workload $workloads {
  read_vcd -scope $scope $vcd($workload)

  # Each line gives a source of activity and its pin count. Only the dump
  # counts, because any other source is a default.
  with_output_to_variable annotation { report_activity_annotation }
  set annotated 0
  set unannotated 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      if {$source eq "vcd"} {
        incr annotated $count
      } else {
        incr unannotated $count
      }
    } elseif {[string trim $line] ne ""} {
      fail "$workload: cannot read activity annotation line '$line'"
    }
  }
  if {$annotated + $unannotated == 0} {
    fail "$workload: report_activity_annotation gave no pin counts"
  }
  set pins($workload) "$annotated of [expr {$annotated + $unannotated}]"
  set fraction($workload) [expr {double($annotated) / ($annotated + $unannotated)}]

  if {$flat} {
    foreach unit [array names members] {
      set power($workload,$unit) [leaf_power $members($unit)]
    }
    set rows [lsort [array names members]]
  } else {
    foreach unit $units {
      set power($workload,$unit) [hier_power $unit]
    }
    foreach parent $parents {
      set power($workload,$parent/(other)) [leaf_power [get_cells $parent/*]]
    }
    set power($workload,(top)) [leaf_power [get_cells *]]
    set rows [lsort [concat $units [lmap parent $parents {string cat $parent/(other)}] {(top)}]]
  }

  set total 0.0
  foreach unit $rows {
    set total [expr {$total + $power($workload,$unit)}]
  }
  set power($workload,total) $total

  set macro_power 0.0
  foreach macro $macros {
    set macro_power [expr {$macro_power + [lindex [sta::instance_power $macro $scene] 3]}]
  }
  set power($workload,macros) $macro_power

  # The rows must add up to the design total less the macros. The groups
  # of design_power are total, sequential, combinational, clock, macro and
  # pad, four figures each.
  set design [sta::design_power $scene]
  set cells_power [expr {[lindex $design 3] - [lindex $design 19]}]
  set power($workload,clock) [lindex $design 15]
  if {abs($total - $cells_power) > 1e-3 * $cells_power} {
    fail "$workload: units add up to [format %.4g $total] W, design less macros is [format %.4g $cells_power] W"
  }
}

# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

proc milliwatts {watts} {
  return [format "%8.3f" [expr {$watts * 1e3}]]
}

proc ratio {part whole} {
  if {$whole <= 0} {
    return "       -"
  }
  return [format "%7.1f%%" [expr {100.0 * $part / $whole}]]
}

set report [open $::env(POWER_REPORT) w]
set lines {}
lappend lines "Standard-cell power at TT 0.7 V 25 C (mW), eight fakeram_256x64 excluded"
if {$spef eq ""} {
  lappend lines "Estimate on the synthesized netlist: pin capacitance only, no wire parasitics, zero-delay activity (no glitches)"
} else {
  lappend lines "Routed netlist with extracted parasitics, zero-delay activity (no glitches)"
}
lappend lines ""
lappend lines [format "%-36s %8s %8s %8s %8s %8s" unit full partial idle part/full idle/full]
foreach row $rows {
  lappend lines [format "%-36s %s %s %s %s %s" $row \
    [milliwatts $power(full,$row)] [milliwatts $power(partial,$row)] [milliwatts $power(idle,$row)] \
    [ratio $power(partial,$row) $power(full,$row)] [ratio $power(idle,$row) $power(full,$row)]]
}
lappend lines [format "%-36s %s %s %s %s %s" "total standard cells" \
  [milliwatts $power(full,total)] [milliwatts $power(partial,total)] [milliwatts $power(idle,total)] \
  [ratio $power(partial,total) $power(full,total)] [ratio $power(idle,total) $power(full,total)]]
lappend lines [format "%-36s %s %s %s %s %s" "clock network (in total)" \
  [milliwatts $power(full,clock)] [milliwatts $power(partial,clock)] [milliwatts $power(idle,clock)] \
  [ratio $power(partial,clock) $power(full,clock)] [ratio $power(idle,clock) $power(full,clock)]]
lappend lines [format "%-36s %s %s %s" "fakeram_256x64 (excluded)" \
  [milliwatts $power(full,macros)] [milliwatts $power(partial,macros)] [milliwatts $power(idle,macros)]]
lappend lines ""
foreach workload $workloads {
  lappend lines [format "annotated pins %-8s %5.1f%% (%s)" $workload \
    [expr {100.0 * $fraction($workload)}] $pins($workload)]
}
lappend lines "parasitics     $parasitics"

set partial_ratio [expr {$power(partial,total) / $power(full,total)}]
set idle_ratio    [expr {$power(idle,total) / $power(full,total)}]
lappend lines [format "partial / full %5.1f%% (limit %.0f%%)" [expr {100.0 * $partial_ratio}] [expr {100.0 * $partial_limit}]]
lappend lines [format "idle / full    %5.1f%% (limit %.0f%%)" [expr {100.0 * $idle_ratio}] [expr {100.0 * $idle_limit}]]

# Verdict
set misses {}
foreach workload $workloads {
  if {$fraction($workload) < 1.0} {
    lappend misses "$workload dump annotates $pins($workload) pins"
  }
}
if {$spef ne "" && ([llength $loaded] > 0 || $partly > 0)} {
  lappend misses $parasitics
}
if {$partial_ratio > $partial_limit} {
  lappend misses "partial load is [format %.1f [expr {100.0 * $partial_ratio}]]% of full load"
}
if {$idle_ratio > $idle_limit} {
  lappend misses "idle is [format %.1f [expr {100.0 * $idle_ratio}]]% of full load"
}
if {[llength $misses] == 0} {
  set verdict PASS
} else {
  set verdict "FAIL [join $misses {, }]"
}
lappend lines "power_by_unit: $verdict"

foreach line $lines {
  puts $line
  puts $report $line
}
close $report

# Figures for the run records
set summary [open $::env(POWER_SUMMARY) w]
puts $summary [format "%-16s %s" netlist $::env(POWER_NETLIST)]
puts $summary [format "%-16s %s" parasitics [expr {$spef eq "" ? "none" : $spef}]]
puts $summary [format "%-16s %s" wires $parasitics]
foreach workload $workloads {
  puts $summary [format "%-16s %s mW" "$workload load" [string trim [milliwatts $power($workload,total)]]]
}
foreach workload $workloads {
  puts $summary [format "%-16s %s mW" "$workload clock" [string trim [milliwatts $power($workload,clock)]]]
}
puts $summary [format "%-16s %.1f%% (limit %.0f%%)" "partial / full" [expr {100.0 * $partial_ratio}] [expr {100.0 * $partial_limit}]]
puts $summary [format "%-16s %.1f%% (limit %.0f%%)" "idle / full" [expr {100.0 * $idle_ratio}] [expr {100.0 * $idle_limit}]]
foreach workload $workloads {
  puts $summary [format "%-16s %s" "$workload pins" $pins($workload)]
}
puts $summary [format "%-16s %s" "verdict" $verdict]
close $summary

if {[llength $misses] > 0} {
  exit 1
}

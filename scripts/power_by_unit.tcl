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

foreach name {POWER_NETLIST POWER_LIBS POWER_SDC POWER_FULL_VCD POWER_PARTIAL_VCD POWER_IDLE_VCD POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

set workloads {full partial idle}
set vcd(full)    $::env(POWER_FULL_VCD)
set vcd(partial) $::env(POWER_PARTIAL_VCD)
set vcd(idle)    $::env(POWER_IDLE_VCD)

set inputs [list $::env(POWER_NETLIST) $::env(POWER_SDC) {*}$::env(POWER_LIBS)]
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
set partial_limit    0.65
set idle_limit       0.15
set annotation_limit 0.90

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

  # Each line gives a source of activity and its pin count
  with_output_to_variable annotation { report_activity_annotation }
  set annotated 0
  set unannotated 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      if {$source eq "unannotated"} {
        incr unannotated $count
      } else {
        incr annotated $count
      }
    }
  }
  if {$annotated + $unannotated == 0} {
    fail "$workload: report_activity_annotation gave no pin counts"
  }
  set pins($workload) "$annotated of [expr {$annotated + $unannotated}]"
  set fraction($workload) [expr {double($annotated) / ($annotated + $unannotated)}]

  foreach unit $units {
    set power($workload,$unit) [hier_power $unit]
  }
  foreach parent $parents {
    set power($workload,$parent/(other)) [leaf_power [get_cells $parent/*]]
  }
  set power($workload,(top)) [leaf_power [get_cells *]]

  set total 0.0
  foreach unit [concat $units [lmap parent $parents {string cat $parent/(other)}] {(top)}] {
    set total [expr {$total + $power($workload,$unit)}]
  }
  set power($workload,total) $total

  set macro_power 0.0
  foreach macro $macros {
    set macro_power [expr {$macro_power + [lindex [sta::instance_power $macro $scene] 3]}]
  }
  set power($workload,macros) $macro_power

  # The rows must add up to the design total less the macros
  set design [sta::design_power $scene]
  set cells_power [expr {[lindex $design 3] - [lindex $design 19]}]
  if {abs($total - $cells_power) > 1e-3 * $cells_power} {
    fail "$workload: units add up to [format %.4g $total] W, design less macros is [format %.4g $cells_power] W"
  }
}

# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

set rows [concat $units [lmap parent $parents {string cat $parent/(other)}] {(top)}]
set rows [lsort $rows]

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
lappend lines "Estimate on the synthesized netlist: pin capacitance only, no wire parasitics, zero-delay activity (no glitches)"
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
lappend lines [format "%-36s %s %s %s" "fakeram_256x64 (excluded)" \
  [milliwatts $power(full,macros)] [milliwatts $power(partial,macros)] [milliwatts $power(idle,macros)]]
lappend lines ""
foreach workload $workloads {
  lappend lines [format "annotated pins %-8s %5.1f%% (%s, limit %.0f%%)" $workload \
    [expr {100.0 * $fraction($workload)}] $pins($workload) [expr {100.0 * $annotation_limit}]]
}

set partial_ratio [expr {$power(partial,total) / $power(full,total)}]
set idle_ratio    [expr {$power(idle,total) / $power(full,total)}]
lappend lines [format "partial / full %5.1f%% (limit %.0f%%)" [expr {100.0 * $partial_ratio}] [expr {100.0 * $partial_limit}]]
lappend lines [format "idle / full    %5.1f%% (limit %.0f%%)" [expr {100.0 * $idle_ratio}] [expr {100.0 * $idle_limit}]]

# Verdict
set misses {}
foreach workload $workloads {
  if {$fraction($workload) < $annotation_limit} {
    lappend misses "$workload annotates [format %.1f [expr {100.0 * $fraction($workload)}]]% of pins"
  }
}
if {$partial_ratio > $partial_limit} {
  lappend misses "partial load is [format %.1f [expr {100.0 * $partial_ratio}]]% of full load"
}
if {$idle_ratio > $idle_limit} {
  lappend misses "idle is [format %.1f [expr {100.0 * $idle_ratio}]]% of full load"
}
if {[llength $misses] == 0} {
  lappend lines "power_by_unit: PASS"
} else {
  lappend lines "power_by_unit: FAIL [join $misses {, }]"
}

foreach line $lines {
  puts $line
  puts $report $line
}
close $report

if {[llength $misses] > 0} {
  exit 1
}

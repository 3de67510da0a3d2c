# ====================================================================
# clock_report.tcl   Clock insertion delay and skew in one mode at one corner
# ====================================================================

# FEQ_ODB names the routed database, FEQ_MODE the mode (func or shift),
# FEQ_SDC its constraints and FEQ_CORNER the corner (slow, typical or
# fast). FEQ_PARASITICS is a SPEF file, "extract" to extract one into
# FEQ_WORK, or "placement" for an estimate on a placed database.
#
# The kit's Liberty is read as shipped, so a clock gate whose SE or ENA is
# held at 1 by case analysis passes no clock edge, as in any timer that
# reads that Liberty. A register clock pin that no clock reaches in the
# mode fails the report.

# Clock tree budget of clk and pclk, in ps
set insertion_limit 445.0
set skew_limit      178.0

set faults  {}
set results {}
proc fault {key text} {
  global faults
  lappend faults [list $key $text]
}

# A figure over its limit is a fault of its key. Every figure is printed
# as a result line, which the summary of make signoff reads.
proc budget {key value limit scope text} {
  global results
  set verdict [expr {$value > $limit ? "fail" : "pass"}]
  lappend results [format "result  %-16s %-10s %-10s %-5s %s" $key \
    [format %.1fps $value] [format <=%.0fps $limit] $verdict $scope]
  if {$verdict eq "fail"} {
    fault $key [format "%s %s %.1f ps is over %.0f ps" $scope $text $value $limit]
  }
}

proc finish {} {
  global faults results scope
  foreach line $results {
    puts $line
  }
  if {[llength $faults] > 0} {
    puts "CLOCK REPORT FAIL ($scope)"
    foreach item $faults {
      puts [format "  %-16s %s" {*}$item]
    }
    exit 1
  }
  puts "CLOCK REPORT PASS ($scope)"
  exit 0
}

set corner [expr {[info exists ::env(FEQ_CORNER)] ? $::env(FEQ_CORNER) : ""}]
set mode   [expr {[info exists ::env(FEQ_MODE)] ? $::env(FEQ_MODE) : ""}]
set scope  $mode/$corner
foreach name {FEQ_ODB FEQ_MODE FEQ_CORNER FEQ_PARASITICS FEQ_WORK FEQ_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fault input "$name is not set"
  }
}
if {[llength $faults] == 0 && $corner ni {slow typical fast}} {
  fault input "corner '$corner' is not slow, typical or fast"
}
if {[llength $faults] == 0 && $mode ni {func shift}} {
  fault input "mode '$mode' is not func or shift"
}
if {[llength $faults] == 0 && ![file exists $::env(FEQ_SDC)]} {
  fault input "no SDC at $::env(FEQ_SDC)"
}
if {[llength $faults] == 0 && ![file exists $::env(FEQ_ODB)]} {
  fault input "no database at $::env(FEQ_ODB)"
}
if {[llength $faults] == 0 && $::env(FEQ_PARASITICS) ni {extract placement} &&
    ![file exists $::env(FEQ_PARASITICS)]} {
  fault input "no SPEF at $::env(FEQ_PARASITICS)"
}
if {[llength $faults] > 0} {
  finish
}

# --------------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------------

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set process [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 OA 211120 INVBUF 220122 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      fault input "found [llength $found] $group $vt $process libraries, not 1"
    }
    lappend libraries {*}$found
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
if {[llength $faults] > 0} {
  finish
}
foreach library $libraries {
  read_liberty $library
}

read_db $::env(FEQ_ODB)
source $platform/setRC.tcl

# --------------------------------------------------------------------
# Constraints and parasitics
# --------------------------------------------------------------------

# The SDC places its port delays against the built tree.
set ::clock_tree_built 1
read_sdc $::env(FEQ_SDC)
set_propagated_clock [all_clocks]

switch -- $::env(FEQ_PARASITICS) {
  placement {
    estimate_parasitics -placement
    puts "parasitics       estimated from placement"
  }
  extract {
    set spef $::env(FEQ_WORK)/feq_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    puts "parasitics       extracted to $spef"
  }
  default {
    read_spef $::env(FEQ_PARASITICS)
    puts "parasitics       $::env(FEQ_PARASITICS)"
  }
}

# --------------------------------------------------------------------
# Register clock pins
# --------------------------------------------------------------------

# The arrival of a pin is the midpoint of its early and late rise, so it
# carries no OCV derate. A pin that a clock reaches through the netlist but
# that gets no arrival sits behind a gate that the mode's case analysis
# closes; those are counted, and the first few are named.
set arrivals [dict create]
set slews [dict create]
set register_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $register_pins {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fault clock_tree "$name is reached by [llength $clocks] clocks"
    lappend unclocked $name
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      abs($early) > 1e9 || abs($late) > 1e9} {
    lappend unclocked $name
    continue
  }
  dict set arrivals $clock $name [expr {($early + $late) / 2.0}]
  dict set slews $clock $name [get_property $pin slew_max]
}
set missing [llength $unclocked]
lappend results [format "result  %-16s %-10s %-10s %-5s %s" clock_reach $missing <=0 \
  [expr {$missing > 0 ? "fail" : "pass"}] \
  "$scope register clock pins without a clock arrival, of [llength $register_pins]"]
if {$missing > 0} {
  fault clock_reach "$scope: $missing of [llength $register_pins] register clock pins have no clock arrival, first [join [lrange $unclocked 0 2] {, }]"
}

foreach clock {clk pclk} {
  if {![dict exists $arrivals $clock]} {
    fault clock_tree "clock $clock reaches no register"
  }
}
if {[llength $faults] > 0} {
  finish
}

# --------------------------------------------------------------------
# Port registers
# --------------------------------------------------------------------

# Registers are found by walking the netlist from each port through
# combinational cells. Clock ports and the two mode inputs held by case
# analysis are left out.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc port_registers {net direction} {
  set found {}
  set visited [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set later {}
    foreach net $nets {
      if {[dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach term [$net getITerms] {
        if {$direction eq "in" ? ![$term isInputSignal] : ![$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          lappend found [plain [$inst getName]]
          continue
        }
        foreach other [$inst getITerms] {
          if {($direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend later [$other getNet]
          }
        }
      }
    }
    set nets $later
  }
  return $found
}

set block [ord::get_db_block]
set port_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk pclk scan_en test_mode} || [$bterm getNet] eq "NULL" ||
      [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  foreach inst [port_registers [$bterm getNet] $direction] {
    foreach clock [dict keys $arrivals] {
      foreach pin {CLK clk} {
        if {[dict exists $arrivals $clock $inst/$pin]} {
          dict set port_pins $clock $inst/$pin 1
        }
      }
    }
  }
}

# --------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}] \
    [expr {max($high - $mean, $mean - $low)}]]
}

set limit ""
set sdc_text [read [open $::env(FEQ_SDC)]]
if {[regexp {set_max_transition\s+(\S+)\s+-clock_path} $sdc_text -> limit]} {
  puts "clock-path slew limit $limit ps"
}

set lines {}
lappend lines [format "%-6s %-8s %-5s %-10s %6s %9s %9s %9s %9s %12s %9s" \
  mode corner clock set pins min_ps mean_ps max_ps skew_ps from_mean_ps slew_ps]
foreach clock [lsort [dict keys $arrivals]] {
  set all [dict get $arrivals $clock]
  set slew_values [dict values [dict get $slews $clock]]
  set worst_slew [tcl::mathfunc::max {*}$slew_values]
  lassign [spread [dict values $all]] count low mean high skew around
  lappend lines [format "%-6s %-8s %-5s %-10s %6d %9.1f %9.1f %9.1f %9.1f %12.1f %9.1f" \
    $mode $corner $clock registers $count $low $mean $high $skew $around $worst_slew]

  # Budget
  budget clock_insertion $mean $insertion_limit $scope/$clock "mean insertion delay"
  budget clock_skew $skew $skew_limit $scope/$clock "skew"

  if {[dict exists $port_pins $clock]} {
    set values [lmap name [dict keys [dict get $port_pins $clock]] {dict get $all $name}]
    set port_slews [lmap name [dict keys [dict get $port_pins $clock]] {dict get $slews $clock $name}]
    lassign [spread $values] count low port_mean high skew around
    lappend lines [format "%-6s %-8s %-5s %-10s %6d %9.1f %9.1f %9.1f %9.1f %12.1f %9.1f" \
      $mode $corner $clock port_regs $count $low $port_mean $high $skew \
      [expr {max($high - $mean, $mean - $low)}] [tcl::mathfunc::max {*}$port_slews]]
  } else {
    fault clock_tree "clock $clock has no port registers"
  }
  if {$limit ne ""} {
    budget clock_slew $worst_slew $limit $scope/$clock "clock pin slew"
  }
}
set report [open $::env(FEQ_WORK)/clocks_${mode}_$corner.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

finish

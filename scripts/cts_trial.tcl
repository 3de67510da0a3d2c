# ====================================================================
# cts_trial.tcl   Tree builder settings tried on a placement
# ====================================================================

# FEQ_PLACE_ODB and FEQ_PLACE_SDC name the placement, FEQ_CTS_ARGS the
# arguments of clock_tree_synthesis. The tree is built as flow/cts.tcl
# prepares it, with the SS libraries alone, and judged before the clock fix
# and repair of the flow, with a placement estimate.

foreach name {FEQ_PLACE_ODB FEQ_PLACE_SDC FEQ_CTS_ARGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CTS TRIAL FAIL: $name is not set"
    exit 1
  }
}

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 OA 211120 INVBUF 220122 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      puts "CTS TRIAL FAIL: found [llength $found] $group $vt SS libraries, not 1"
      exit 1
    }
    read_liberty $found
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(FEQ_PLACE_ODB)
read_sdc $::env(FEQ_PLACE_SDC)
source $platform/setRC.tcl

# Tree
set ::env(FEQ_FLOW) [file normalize [file join [file dirname [info script]] .. flow]]
source $::env(FEQ_FLOW)/cts.tcl
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  set_dont_use [get_lib_cells -quiet $pattern]
}
repair_clock_inverters

# FEQ_TRUNK_STEP names a script that builds a trunk ahead of the builder
# and may add to ::cts_args (the nets to build, for one).
set ::cts_args $::env(FEQ_CTS_ARGS)
if {[info exists ::env(FEQ_TRUNK_STEP)] && $::env(FEQ_TRUNK_STEP) ne ""} {
  source $::env(FEQ_TRUNK_STEP)
}
clock_tree_synthesis {*}$::cts_args

# FEQ_TREE_STEP names a script that changes the built tree before it is
# judged.
if {[info exists ::env(FEQ_TREE_STEP)] && $::env(FEQ_TREE_STEP) ne ""} {
  source $::env(FEQ_TREE_STEP)
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Tree cells
set block [ord::get_db_block]
set kinds [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName] -> kind]} {
    dict incr kinds "$kind [[$inst getMaster] getName]"
  }
}
dict for {kind count} $kinds {
  puts [format "cells    %-36s %5d" $kind $count]
}

# Register arrivals of clk, midpoint of early and late rise, also by the
# number of gates above the register
proc gates_above {term} {
  set gates 0
  for {set hops 0} {$hops < 64} {incr hops} {
    set net [$term getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      return $gates
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
      set term [$inst findITerm CLK]
    } else {
      set term [$inst findITerm A]
    }
    if {$term eq "NULL"} {
      return $gates
    }
  }
  return $gates
}
set arrivals {}
set by_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "CTS TRIAL FAIL: [$inst getName] has no clock arrival"
    exit 1
  }
  lappend arrivals [expr {($early + $late) / 2.0}]
  dict lappend by_gates [gates_above [$inst findITerm CLK]] [lindex $arrivals end]
}
if {[llength $arrivals] == 0} {
  puts "CTS TRIAL FAIL: no register of clk has an arrival"
  exit 1
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
set sum 0.0
foreach value $arrivals {
  set sum [expr {$sum + $value}]
}
puts [format "arrival  clk SS  registers %d  min %.1f  mean %.1f  max %.1f  skew %.1f ps" $count \
  [lindex $arrivals 0] [expr {$sum / $count}] [lindex $arrivals end] \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

proc by_gates_lines {label by_gates count_name} {
  foreach gates [lsort -integer [dict keys $by_gates]] {
    set values [lsort -real [dict get $by_gates $gates]]
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    puts [format "%s clk SS  gates above %d  %s %d  min %.1f  mean %.1f  max %.1f ps" $label $gates \
      $count_name [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
  }
}
by_gates_lines "arrival " $by_gates registers

# Gate clock pins of clk by the gates above them
set by_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  dict lappend by_gates [gates_above [$inst findITerm CLK]] [expr {($early + $late) / 2.0}]
}
by_gates_lines "gate CLK" $by_gates gates

# Power of the clock group at SS with default activity
report_power

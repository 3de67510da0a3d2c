# ====================================================================
# power_cells.tcl   Power and activity of every cell, each workload
# ====================================================================

proc fail {message} {
  puts "power_cells: FAIL $message"
  exit 1
}

# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

foreach name {POWER_NETLIST POWER_SPEF POWER_ACTIVITY POWER_BUDGET_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform $::env(PLATFORM_DIR)
}
set sdc $root/constraints/feq_func.sdc
if {[info exists ::env(POWER_SDC)] && $::env(POWER_SDC) ne ""} {
  set sdc $::env(POWER_SDC)
}
set scope feq_tb/dut
if {[info exists ::env(POWER_SCOPE)]} {
  set scope $::env(POWER_SCOPE)
}
set activity $::env(POWER_ACTIVITY)
set work $::env(POWER_BUDGET_WORK)

# TT libraries of every flavour, as power_estimate.sh reads them
set nldm $platform/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $nldm/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
               $nldm/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
               $nldm/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
               $nldm/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
               $nldm/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
lappend libs $nldm/fakeram_256x64.lib

# Each load and the bench run that gives its dump and window
set loads {full partial4 mixed idle}
set test(full)     workload
set test(partial4) partial4
set test(mixed)    partial
set test(idle)     idle

set inputs [list $::env(POWER_NETLIST) $::env(POWER_SPEF) $sdc {*}$libs]
foreach load $loads {
  lappend inputs $activity/$test($load).vcd $activity/$test($load).log
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "input $file is missing or empty"
  }
}

# The dumps must come from a simulation of exactly this netlist
set digest_file $activity/netlist.md5
if {![file isfile $digest_file]} {
  fail "activity folder $activity holds no finished run ($digest_file is missing)"
}
set file [open $digest_file]
set expected [string trim [read $file]]
close $file
if {[lindex [exec md5sum $::env(POWER_NETLIST)] 0] ne $expected} {
  fail "activity in $activity is of another netlist than $::env(POWER_NETLIST)"
}

# --------------------------------------------------------------------
# Windows of the dumps
# --------------------------------------------------------------------

# Each dump must start at its window start and end at its window end,
# as power_estimate.sh cuts it, or its densities belong to another span.
proc figure {log name} {
  set value ""
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {[regexp "^FIGURE $name (\\S+)\$" $line -> found]} {
      set value $found
    }
  }
  close $file
  return $value
}

proc first_time {vcd} {
  set file [open $vcd]
  set value ""
  while {[gets $file line] >= 0} {
    if {[regexp {^#(\d+)$} $line -> value]} {
      break
    }
  }
  close $file
  return $value
}

proc last_time {vcd} {
  set file [open $vcd]
  seek $file [expr {max(0, [file size $vcd] - 256)}]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {[regexp {^#(\d+)$} [lindex $lines end] -> value]} {
    return $value
  }
  return ""
}

file mkdir $work
set windows [open $work/windows.tsv w]
puts $windows "load\ttest\tstart_ns\tend_ns\tperiod_ns\tbeats"
foreach load $loads {
  set log $activity/$test($load).log
  set vcd $activity/$test($load).vcd
  set window [expr {$load eq "idle" ? "idle" : "workload"}]
  set start [figure $log ${window}_start_ns]
  set end [figure $log ${window}_end_ns]
  if {![string is integer -strict $start] || ![string is integer -strict $end] || $end <= $start} {
    fail "$log gives no $window window"
  }
  set period ""
  set beats ""
  set file [open $log]
  while {[gets $file line] >= 0} {
    regexp {^feq_tb test \S+ .* clk ([0-9.]+) ns} $line -> period
    regexp {^beats: (\d+) in,} $line -> beats
  }
  close $file
  if {$period eq "" || $beats eq ""} {
    fail "$log gives no clock period or beat count"
  }
  if {[first_time $vcd] != $start * 1000 || [last_time $vcd] != $end * 1000} {
    fail "$vcd spans [first_time $vcd] to [last_time $vcd] ps, not the $window window $start to $end ns"
  }
  puts $windows "$load\t$test($load)\t$start\t$end\t$period\t$beats"
}
close $windows

# --------------------------------------------------------------------
# Routed design at the typical corner
# --------------------------------------------------------------------

foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design feq
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
set scene [sta::cmd_scene]

set cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell ref_name] ne "fakeram_256x64"} {
    lappend cells $cell
  }
}
if {[llength $cells] == 0} {
  fail "netlist $::env(POWER_NETLIST) holds no standard cells"
}
puts "power_cells: [llength $cells] standard cells"

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc input_pins {cell} {
  set found {}
  set iterator [$cell pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_pwr_gnd] && [get_property $pin direction] eq "input"} {
      lappend found $pin
    }
  }
  $iterator finish
  return $found
}

proc driver_of {pin} {
  set found ""
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver]} {
      set found $other
    }
  }
  $iterator finish
  return $found
}

proc driver_name {pin} {
  set driver [driver_of $pin]
  if {$driver eq ""} {
    return "-"
  }
  if {[$driver is_top_level_port]} {
    return "port:[get_full_name $driver]"
  }
  return [plain [$driver instance]]
}

# --------------------------------------------------------------------
# Clock paths
# --------------------------------------------------------------------

# Every flip-flop and gate is followed up from its CLK pin through gates,
# buffers and inverters to a port. A path that meets other logic ends
# there with an "other:" entry.
proc clock_path {pin} {
  set path {}
  while {1} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      return $path
    }
    if {[$driver is_top_level_port]} {
      lappend path "port:[get_full_name $driver]"
      return $path
    }
    set instance [$driver instance]
    set library_cell [$instance liberty_cell]
    if {[string match ICG* [get_property $instance ref_name]]} {
      lappend path [plain $instance]
      set pin [$instance find_pin CLK]
    } elseif {$library_cell ne "NULL" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
      lappend path [plain $instance]
      set pin [lindex [input_pins $instance] 0]
    } else {
      lappend path "other:[plain $instance]"
      return $path
    }
  }
}

set sinks {}
set file [open $work/clock_paths.tsv w]
foreach cell $cells {
  set ref [get_property $cell ref_name]
  if {[string match SDF* $ref] || [string match ICG* $ref]} {
    puts $file "[plain $cell]\t[join [clock_path [$cell find_pin CLK]] \t]"
    lappend sinks $cell
  }
}
close $file
if {[llength $sinks] == 0} {
  fail "found no flip-flops or clock gates"
}

# Dummy loads and other tree cells off every sink path are placed by
# their driver instead.
set file [open $work/clock_drivers.tsv w]
foreach cell $cells {
  set path [split [plain $cell] /]
  if {[regexp {^(clkbuf_|clkload|delaybuf_)} [lindex $path 0]]
      || [regexp {^(clkbuf_|clkload|delaybuf_|clock_split)} [lindex $path end]]} {
    set inputs [input_pins $cell]
    if {[llength $inputs] != 1} {
      fail "clock tree cell [plain $cell] has [llength $inputs] inputs"
    }
    puts $file "[plain $cell]\t[driver_name [lindex $inputs 0]]"
  }
}
close $file
puts "power_cells: clock paths of [llength $sinks] sinks written"

# --------------------------------------------------------------------
# Cell tables
# --------------------------------------------------------------------

proc density {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return 0
  }
  return [lindex [get_property $pin activity] 0]
}

proc output_pin {cell} {
  if {[string match ICG* [get_property $cell ref_name]]} {
    return [$cell find_pin GCLK]
  }
  set iterator [$cell pin_iterator]
  set found ""
  while {[$iterator has_next] && $found eq ""} {
    set pin [$iterator next]
    if {![$pin is_pwr_gnd] && [get_property $pin direction] eq "output"} {
      set found $pin
    }
  }
  $iterator finish
  return $found
}

# The cells must add up to the design less its macros. The groups of
# design_power are total, sequential, combinational, clock, macro and
# pad, four figures each.
proc write_cells {pass} {
  global cells scene work
  set file [open $work/cells_$pass.tsv w]
  puts $file "cell\tref\tinternal_w\tswitching_w\tleakage_w\toutput_density\tclock_density"
  set total 0.0
  foreach cell $cells {
    set ref [get_property $cell ref_name]
    set power [sta::instance_power $cell $scene]
    set clock -
    if {[string match SDF* $ref] || [string match ICG* $ref]} {
      set clock [density [$cell find_pin CLK]]
    }
    puts $file [join [list [plain $cell] $ref {*}[lrange $power 0 2] [density [output_pin $cell]] $clock] \t]
    set total [expr {$total + [lindex $power 3]}]
  }
  close $file
  set design [sta::design_power $scene]
  set expected [expr {[lindex $design 3] - [lindex $design 19]}]
  if {$expected <= 0 || abs($total - $expected) > 1e-3 * $expected} {
    fail "$pass: cells add up to [format %.4g $total] W, design less macros is [format %.4g $expected] W"
  }
  puts "power_cells: $pass [format %.3f [expr {$total * 1e3}]] mW"
}

# Clock-only pass first, since a later global setting would not replace
# the activity that a dump has annotated on every pin.
set_power_activity -global -activity 0 -duty 0
set_power_activity -input -activity 0 -duty 0
write_cells clock
unset_power_activity -global -input

foreach load $loads {
  read_vcd -scope $scope $activity/$test($load).vcd

  # Only the dump counts as a source, every other one is a default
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
      fail "$load: cannot read activity annotation line '$line'"
    }
  }
  if {$annotated == 0 || $unannotated > 0} {
    fail "$load: dump annotates $annotated of [expr {$annotated + $unannotated}] pins"
  }
  write_cells $load
}

puts "power_cells: PASS, tables in $work"

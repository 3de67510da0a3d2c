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

foreach name {POWER_NETLIST POWER_LIBS POWER_SDC POWER_FULL_VCD POWER_PARTIAL_VCD POWER_MIXED_VCD
              POWER_IDLE_VCD POWER_REPORT POWER_SUMMARY POWER_DOMAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# Partial load is judged on the burst with every data subcarrier at 4
# bits. The mixed burst (loads 1 to 4) must meet the same limit.
set workloads {full partial mixed idle}
set vcd(full)    $::env(POWER_FULL_VCD)
set vcd(partial) $::env(POWER_PARTIAL_VCD)
set vcd(mixed)   $::env(POWER_MIXED_VCD)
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
# The split buffers of the clock fix count as tree cells, so that each is
# charged to the branch of the net that it hangs on.
set flat [expr {[llength $units] == 0}]
if {$flat} {
  foreach cell [get_cells *] {
    set path [split [string map {\\ {}} [get_full_name $cell]] /]
    if {[regexp {^(clkbuf_|clkload|delaybuf_)} [lindex $path 0]]
        || [regexp {^(clkbuf_|clkload|delaybuf_|clock_split)} [lindex $path end]]} {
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

# --------------------------------------------------------------------
# Clock gate domains
# --------------------------------------------------------------------

# Every clock tree buffer and clock gate is charged to the gate above it,
# or to its clock port when no gate lies between. Buffers and inverters
# on the way up are passed through.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  fail "found no ICG cells"
}
set clock_cells $gates
set tree_unit "(clock tree)"
if {$flat && [info exists members($tree_unit)]} {
  set clock_cells [concat $members($tree_unit) $gates]
}
foreach cell $clock_cells {
  set is_clock_cell([get_full_name $cell]) 1
}

proc cell_pins {cell direction} {
  set found {}
  set iterator [$cell pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_pwr_gnd] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  $iterator finish
  return $found
}

proc clock_input {cell} {
  if {[string match ICG* [get_property $cell ref_name]]} {
    set pin [$cell find_pin CLK]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "gate [get_full_name $cell] has no CLK pin"
    }
    return $pin
  }
  set inputs [cell_pins $cell input]
  if {[llength $inputs] != 1} {
    fail "clock cell [get_full_name $cell] has [llength $inputs] inputs"
  }
  return [lindex $inputs 0]
}

proc driver_of {pin} {
  set drivers {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver]} {
      lappend drivers $other
    }
  }
  $iterator finish
  if {[llength $drivers] != 1} {
    fail "clock pin [get_full_name $pin] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc domain_above {cell} {
  global domain_memo
  set name [get_full_name $cell]
  if {[info exists domain_memo($name)]} {
    return $domain_memo($name)
  }
  set driver [driver_of [clock_input $cell]]
  if {[$driver is_top_level_port]} {
    global root_pin
    set domain [get_full_name $driver]
    set root_pin($domain) $driver
  } else {
    set source [$driver instance]
    set library_cell [$source liberty_cell]
    if {[string match ICG* [get_property $source ref_name]]} {
      set domain [get_full_name $source]
    } elseif {$library_cell ne "NULL" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
      set domain [domain_above $source]
    } else {
      fail "clock pin of $name is driven by [get_full_name $driver], neither a gate, a buffer nor a port"
    }
  }
  set domain_memo($name) $domain
  return $domain
}

# Registers and macros on each domain, counted from the loads of its nets
proc count_sinks {domain pin} {
  global is_clock_cell sinks first_sink
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && [$other is_leaf]
        && ![info exists is_clock_cell([get_full_name [$other instance]])]} {
      incr sinks($domain)
      if {![info exists first_sink($domain)]} {
        set first_sink($domain) [get_full_name [$other instance]]
      }
    }
  }
  $iterator finish
}

foreach cell $clock_cells {
  set name [get_full_name $cell]
  set domain [domain_above $cell]
  set parent($name) $domain
  lappend hung($domain) $cell
  set own [expr {[string match ICG* [get_property $cell ref_name]] ? $name : $domain}]
  if {![info exists sinks($own)]} {
    set sinks($own) 0
  }
  foreach output [cell_pins $cell output] {
    count_sinks $own $output
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach root [array names root_pin] {
  if {$root ni $clock_ports} {
    fail "clock tree hangs on port $root, which carries no clock"
  }
  if {![info exists sinks($root)]} {
    set sinks($root) 0
  }
  count_sinks $root $root_pin($root)
}

# The report sums each branch that hangs on a clock port: a unit gate
# with every gate below it, or the register gates of one unit.
proc branch_of {domain} {
  global parent
  if {![info exists parent($domain)]} {
    return "$domain trunk"
  }
  while {[info exists parent($parent($domain))]} {
    set domain $parent($domain)
  }
  set path [split [string map {\\ {}} $domain] /]
  if {[lindex $path end] eq "u_icg"} {
    # The output queue has a gate on each entry
    regsub {g_entry\[\d+\]} [join [lrange $path 0 end-1] /] {g_entry[*]} gate
    return "$gate (unit gate)"
  }
  set unit [lindex $path 0]
  if {$unit in {u_front u_back} && [llength $path] > 2} {
    set unit [join [lrange $path 0 1] /]
  }
  return "$unit (register gates)"
}

set domains [lsort [array names hung]]
foreach domain [array names sinks] {
  if {$domain ni $domains} {
    lappend domains $domain
  }
}
set domains [lsort $domains]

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
    foreach owner $parents {
      set power($workload,$owner/(other)) [leaf_power [get_cells $owner/*]]
    }
    set power($workload,(top)) [leaf_power [get_cells *]]
    set rows [lsort [concat $units [lmap owner $parents {string cat $owner/(other)}] {(top)}]]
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

  foreach domain $domains {
    set buffers($workload,$domain) 0.0
    set gate_cells($workload,$domain) 0.0
    if {[info exists hung($domain)]} {
      foreach cell $hung($domain) {
        set cell_power [lindex [sta::instance_power $cell $scene] 3]
        if {[string match ICG* [get_property $cell ref_name]]} {
          set gate_cells($workload,$domain) [expr {$gate_cells($workload,$domain) + $cell_power}]
        } else {
          set buffers($workload,$domain) [expr {$buffers($workload,$domain) + $cell_power}]
        }
      }
    }
  }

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
lappend lines "Workloads: full (run workload, 1024-QAM), partial (run partial4, every data subcarrier"
lappend lines "at 4 bits), mixed (run partial, loads 1 to 4), idle (run idle)"
lappend lines ""

proc power_values {values} {
  set full [lindex $values 0]
  set text ""
  foreach value $values {
    append text " [milliwatts $value]"
  }
  foreach value [lrange $values 1 end] {
    append text " [ratio $value $full]"
  }
  return $text
}

lappend lines [format "%-40s %8s %8s %8s %8s %8s %8s %8s" unit full partial mixed idle part/full mix/full idle/full]
set labels [dict create total "total standard cells" clock "clock network (in total)"]
foreach row [concat $rows total clock] {
  set label $row
  if {[dict exists $labels $row]} {
    set label [dict get $labels $row]
  }
  lappend lines "[format %-40s $label][power_values [lmap workload $workloads {set power($workload,$row)}]]"
}
lappend lines [format "%-40s %s %s %s %s" "fakeram_256x64 (excluded)" \
  [milliwatts $power(full,macros)] [milliwatts $power(partial,macros)] \
  [milliwatts $power(mixed,macros)] [milliwatts $power(idle,macros)]]
lappend lines ""

# Clock tree by branch
foreach domain $domains {
  set branch [branch_of $domain]
  if {![info exists branch_gates($branch)]} {
    set branch_gates($branch) 0
    set branch_buffers($branch) 0
    set branch_sinks($branch) 0
    foreach workload $workloads {
      set branch_power($workload,$branch) 0.0
    }
  }
  if {[info exists hung($domain)]} {
    foreach cell $hung($domain) {
      if {[string match ICG* [get_property $cell ref_name]]} {
        incr branch_gates($branch)
      } else {
        incr branch_buffers($branch)
      }
    }
  }
  incr branch_sinks($branch) $sinks($domain)
  foreach workload $workloads {
    set branch_power($workload,$branch) \
      [expr {$branch_power($workload,$branch) + $buffers($workload,$domain) + $gate_cells($workload,$domain)}]
  }
}
lappend lines "Clock tree buffers and gates by the gate that they hang below (mW). A gate cell"
lappend lines "counts in the branch above it, so the trunk rows hold the gates on the clock port."
lappend lines "Sinks are the clock pins of registers, macros and other cells on the branch."
lappend lines ""
lappend lines [format "%-48s %5s %7s %6s %8s %8s %8s %8s %8s %8s %8s" \
  branch gates buffers sinks full partial mixed idle part/full mix/full idle/full]
foreach workload $workloads {
  set tree_total($workload) 0.0
}
foreach branch [lsort [array names branch_gates]] {
  set values [lmap workload $workloads {set branch_power($workload,$branch)}]
  foreach workload $workloads value $values {
    set tree_total($workload) [expr {$tree_total($workload) + $value}]
  }
  lappend lines "[format "%-48s %5d %7d %6d" [string map {\\ {}} $branch] $branch_gates($branch) \
    $branch_buffers($branch) $branch_sinks($branch)][power_values $values]"
}
lappend lines "[format "%-48s %5s %7s %6s" "clock tree and gates" "" "" ""][power_values \
  [lmap workload $workloads {set tree_total($workload)}]]"
lappend lines ""
foreach workload $workloads {
  lappend lines [format "annotated pins %-8s %5.1f%% (%s)" $workload \
    [expr {100.0 * $fraction($workload)}] $pins($workload)]
}
lappend lines "parasitics     $parasitics"

set partial_ratio [expr {$power(partial,total) / $power(full,total)}]
set mixed_ratio   [expr {$power(mixed,total) / $power(full,total)}]
set idle_ratio    [expr {$power(idle,total) / $power(full,total)}]
lappend lines [format "partial / full %5.1f%% (limit %.0f%%)" [expr {100.0 * $partial_ratio}] [expr {100.0 * $partial_limit}]]
lappend lines [format "mixed / full   %5.1f%% (limit %.0f%%)" [expr {100.0 * $mixed_ratio}] [expr {100.0 * $partial_limit}]]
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
if {$mixed_ratio > $partial_limit} {
  lappend misses "mixed partial load is [format %.1f [expr {100.0 * $mixed_ratio}]]% of full load"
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
puts $summary [format "%-16s %.1f%% (limit %.0f%%)" "mixed / full" [expr {100.0 * $mixed_ratio}] [expr {100.0 * $partial_limit}]]
puts $summary [format "%-16s %.1f%% (limit %.0f%%)" "idle / full" [expr {100.0 * $idle_ratio}] [expr {100.0 * $idle_limit}]]
foreach workload $workloads {
  puts $summary [format "%-16s %s" "$workload pins" $pins($workload)]
}
puts $summary [format "%-16s %s" "verdict" $verdict]
close $summary

# Every domain on its own
set detail [open $::env(POWER_DOMAINS) w]
puts $detail "Clock tree buffers and gates by the domain that they hang below (mW)"
puts $detail ""
puts $detail [format "%-56s %-56s %7s %5s %6s %8s %8s %8s %8s %8s %8s %8s %8s  %s" domain above buffers gates sinks \
  "buf full" "buf part" "buf mix" "buf idle" "gate full" "gate part" "gate mix" "gate idle" "first sink"]
foreach domain $domains {
  set above [expr {[info exists parent($domain)] ? $parent($domain) : "(clock port)"}]
  set buffer_count 0
  set gate_count 0
  if {[info exists hung($domain)]} {
    foreach cell $hung($domain) {
      if {[string match ICG* [get_property $cell ref_name]]} {
        incr gate_count
      } else {
        incr buffer_count
      }
    }
  }
  set text [format "%-56s %-56s %7d %5d %6d" [string map {\\ {}} $domain] [string map {\\ {}} $above] \
    $buffer_count $gate_count $sinks($domain)]
  foreach workload $workloads {
    append text " [milliwatts $buffers($workload,$domain)]"
  }
  foreach workload $workloads {
    append text " [milliwatts $gate_cells($workload,$domain)]"
  }
  if {[info exists first_sink($domain)]} {
    append text "  [string map {\\ {}} $first_sink($domain)]"
  }
  puts $detail $text
}
close $detail

if {[llength $misses] > 0} {
  exit 1
}

# ====================================================================
# hold_census.tcl   Hold buffers by stage, endpoint and corner
# ====================================================================

# FEQ_HOLD_STEP selects the session: structure, unbuffered, routed, grt
# or summary. Each timing session loads one corner (FEQ_CORNER) and
# writes its endpoint slacks into FEQ_WORK for the summary.

proc fail {text} {
  puts "HOLD CENSUS FAIL: $text"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file exists $path] || [file size $path] == 0} {
    fail "$name: no file at $path"
  }
  return $path
}

set step [need FEQ_HOLD_STEP]
set work [need FEQ_WORK]
file mkdir $work

# --------------------------------------------------------------------
# Netlist helpers
# --------------------------------------------------------------------

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# Repair names its cells hold<N>, inside the hierarchy of the net's
# driver when it has one (u_front/u_lane0/hold11884).
proc is_hold {inst} {
  regexp {(^|/)hold[0-9]+$} [$inst getName]
}

# A plain buffer on a hold path is followed only on signal nets, so that
# the trace never enters the clock tree.
proc is_path_buffer {inst} {
  if {[is_hold $inst]} {
    return 1
  }
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm A] getNet]
  expr {$net ne "NULL" && [$net getSigType] ne "CLOCK"}
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      set net [$pin getNet]
      if {[$net getSigType] ni {POWER GROUND}} {
        return $net
      }
    }
  }
  return NULL
}

proc clock_pin_name {master} {
  foreach name {CLK clk} {
    if {[$master findMTerm $name] ne "NULL"} {
      return $name
    }
  }
  return ""
}

# Sink pins behind a path buffer, each with the hold buffers above it
proc sinks_below {inst depth} {
  set found {}
  if {[is_hold $inst]} {
    incr depth
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName] $depth ""]
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set sink [$pin getInst]
    set master [$sink getMaster]
    set term [[$pin getMTerm] getName]
    if {[is_path_buffer $sink]} {
      if {![is_hold $sink]} {
        dict set ::plain_buffers [$sink getName] 1
      }
      lappend found {*}[sinks_below $sink $depth]
    } elseif {[$master isBlock]} {
      lappend found [list sram [$pin getName] $depth $sink]
    } elseif {[$master isSequential] && [string match ICG* [$master getName]]} {
      lappend found [list gate [$pin getName] $depth $sink]
    } elseif {[$master isSequential]} {
      set class [expr {$term eq "SI" ? "scan" : ($term eq [clock_pin_name $master] ? "clock" : "data")}]
      lappend found [list $class [$pin getName] $depth $sink]
    } else {
      lappend found [list logic [$pin getName] $depth $sink]
    }
  }
  return $found
}

# First cell above a net that is not a path buffer
proc path_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![is_path_buffer $inst]} {
      return [list cell $inst [[$driver getMTerm] getName]]
    }
    set net [input_net $inst]
  }
}

# First clock gate above a clock net, or "ungated"
proc gate_above {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return ungated
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ungated
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}

proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    fail "no chip in $path"
  }
  return [$chip getBlock]
}

proc hold_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $cells
}

proc count_of {dict_value key} {
  expr {[dict exists $dict_value $key] ? [dict get $dict_value $key] : 0}
}

# --------------------------------------------------------------------
# Structure: stages, chains and endpoint classes
# --------------------------------------------------------------------

if {$step eq "structure"} {
  set ::plain_buffers [dict create]
  set stages {}
  foreach {label name} {tree FEQ_CTS_ODB global_route FEQ_GRT_ODB final FEQ_FINAL_ODB} {
    lappend stages $label [need_file $name]
  }

  set previous [dict create]
  set report [open $work/hold_structure.txt w]
  puts $report [format "%-14s %8s %8s %8s  %s" stage cells new removed masters]
  foreach {label path} $stages {
    set block [load_block $path]
    set cells [hold_cells $block]
    if {[dict size $cells] == 0} {
      fail "no hold buffers in $path"
    }
    set new 0
    set masters [dict create]
    dict for {name master} $cells {
      dict incr masters $master
      if {![dict exists $previous $name]} {
        incr new
      }
    }
    set removed 0
    dict for {name master} $previous {
      if {![dict exists $cells $name]} {
        incr removed
      }
    }
    puts $report [format "%-14s %8d %8d %8d  %s" $label [dict size $cells] $new $removed $masters]
    dict for {name master} $cells {
      if {![dict exists $previous $name]} {
        dict set origin $name $label
      }
    }
    set previous $cells
  }

  # Cells of the final database that other repair steps may have added
  # under other prefixes, and the masters of the hold cells
  set others [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] && ![is_hold $inst] && ![string match */* [$inst getName]]} {
      regsub {_?[0-9]+_?$} [$inst getName] {} prefix
      regsub {^(clkbuf|clkload|clock_split_buffer|sram_clock_buffer|port_clock_buffer|delaybuf|input|output|place|rebuffer|split|load|wire|max_length|gain).*} \
        $prefix {\1} prefix
      dict incr others "$prefix $master"
    }
  }
  puts $report ""
  puts $report "Buffers of the final database that are not hold cells, by name prefix and master"
  foreach key [lsort [dict keys $others]] {
    puts $report [format "  %-44s %6d" $key [dict get $others $key]]
  }

  # Chains, as trees of hold cells hung from one driver net
  set heads 0
  set lengths [dict create]
  dict for {name master} $previous {
    set inst [$block findInst $name]
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
      continue
    }
    incr heads
    set size 0
    set stack [list $inst]
    while {[llength $stack] > 0} {
      set cell [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      incr size
      foreach pin [[output_net $cell] getITerms] {
        if {[$pin isInputSignal] && [is_hold [$pin getInst]]} {
          lappend stack [$pin getInst]
        }
      }
    }
    dict incr lengths $size
  }
  puts $report ""
  puts $report "Hold trees in the final database: $heads driver nets"
  foreach size [lsort -integer [dict keys $lengths]] {
    puts $report [format "  %2d cells %6d trees" $size [dict get $lengths $size]]
  }

  # Endpoints behind each hold cell
  set endpoints [dict create]
  set buffer_classes [dict create]
  set combos [dict create]
  set logic_masters [dict create]
  dict for {name master} $previous {
    set inst [$block findInst $name]
    set classes {}
    foreach item [sinks_below $inst 0] {
      lassign $item class pin depth sink
      lappend classes $class
      if {$class eq "logic"} {
        dict incr logic_masters [[$sink getMaster] getName]
      }
    }
    set classes [lsort -unique $classes]
    if {[llength $classes] == 0} {
      fail "hold cell $name drives no sink"
    }
    foreach class $classes {
      dict incr buffer_classes $class
    }
    dict incr combos [join $classes +]
  }

  # Every endpoint with the hold cells above it, counted from the head
  dict for {name master} $previous {
    set inst [$block findInst $name]
    foreach item [sinks_below $inst 0] {
      lassign $item class pin depth sink
      if {![dict exists $endpoints $pin] || [lindex [dict get $endpoints $pin] 1] < $depth} {
        dict set endpoints $pin [list $class $depth $sink [dict get $origin $name]]
      }
    }
  }

  puts $report ""
  puts $report "Plain buffers on hold paths: [dict size $::plain_buffers]"
  puts $report "Hold cells by endpoint class, a cell counted under every class it serves"
  foreach class [lsort [dict keys $buffer_classes]] {
    puts $report [format "  %-10s %6d" $class [dict get $buffer_classes $class]]
  }
  puts $report "Hold cells by exact set of classes"
  foreach combo [lsort [dict keys $combos]] {
    puts $report [format "  %-24s %6d" $combo [dict get $combos $combo]]
  }
  if {[dict size $logic_masters] > 0} {
    puts $report "Combinational sinks behind hold cells, by master"
    dict for {key value} $logic_masters {
      puts $report [format "  %-30s %6d" $key $value]
    }
  }

  # Launch and capture flops of scan inputs
  set lines {}
  set launch_kinds [dict create]
  dict for {pin entry} $endpoints {
    lassign $entry class depth sink stage
    set launch -
    set launch_leaf -
    set capture_leaf -
    set launch_gate -
    set capture_gate -
    set sink_name [expr {$sink eq "" ? "-" : [$sink getName]}]
    if {$class eq "scan"} {
      lassign [path_source [[$sink findITerm SI] getNet]] kind source term
      if {$kind eq "cell" && [string match SDFH* [[$source getMaster] getName]] && $term eq "QN"} {
        set launch [$source getName]
        set launch_net [[$source findITerm CLK] getNet]
        set capture_net [[$sink findITerm CLK] getNet]
        set launch_leaf [$launch_net getName]
        set capture_leaf [$capture_net getName]
        set launch_gate [gate_above $launch_net]
        set capture_gate [gate_above $capture_net]
        dict incr launch_kinds "flop QN"
      } elseif {$kind eq "port"} {
        set launch port:$source
        dict incr launch_kinds "port $source"
      } else {
        dict incr launch_kinds "other $kind"
      }
    }
    lappend lines [list $pin $class $depth $stage $sink_name $launch $launch_leaf $capture_leaf $launch_gate $capture_gate]
  }
  if {[llength $lines] == 0} {
    fail "no endpoints found behind hold cells"
  }
  puts $report ""
  puts $report "Sources of scan-input chains"
  dict for {key value} $launch_kinds {
    puts $report [format "  %-30s %6d" $key $value]
  }
  close $report

  set out [open $work/hold_endpoints.txt w]
  foreach line $lines {
    puts $out [join $line "\t"]
  }
  close $out
  set out [open $work/hold_cells.txt w]
  puts $out [join [dict keys $previous] "\n"]
  close $out
  puts [exec cat $work/hold_structure.txt]
  puts "endpoints behind hold cells: [llength $lines]"
  exit 0
}

# --------------------------------------------------------------------
# Summary of the timing sessions
# --------------------------------------------------------------------

proc read_table {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "missing or empty $path"
  }
  set rows [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  return $rows
}

proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 nan nan nan nan]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + ($value - $mean) ** 2}]
  }
  list $count $mean [expr {sqrt($sum / max(1, $count - 1))}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc number {value} {
  string is double -strict $value
}

if {$step eq "summary"} {
  set endpoints [read_table $work/hold_endpoints.txt]
  set slow [read_table $work/hold_unbuffered_slow.txt]
  set fast [read_table $work/hold_unbuffered_fast.txt]
  set routed_fast [read_table $work/hold_routed_fast.txt]
  set routed_slow [read_table $work/hold_routed_slow.txt]
  set grt [read_table $work/hold_grt_fast.txt]

  # Flop inputs split into data and scan enable
  proc class_of {pin entry} {
    set class [lindex $entry 0]
    if {$class eq "data" && [string match */SE $pin]} {
      return enable
    }
    return $class
  }

  # Worst slack of an endpoint in the modes of its class
  proc mode_slack {row class} {
    lassign $row func shift
    if {$class eq "scan"} {
      return $shift
    }
    set values [lmap value [list $func $shift] {expr {[number $value] ? $value : [continue]}}]
    if {[llength $values] == 0} {
      return -
    }
    tcl::mathfunc::min {*}$values
  }

  # Endpoints behind hold cells that drive logic
  set logic_files [glob -nocomplain $work/hold_logic_unbuffered_*.txt]
  if {[llength $logic_files] == 0} {
    fail "no endpoint file for the logic pins in $work"
  }
  set behind [dict create]
  dict for {pin entry} [read_table [lindex $logic_files 0]] {
    dict incr behind [lindex $entry 0]
  }
  puts "Logic pins behind hold cells, by the endpoint of their worst hold path"
  dict for {kind count} $behind {
    puts [format "  %-8s %6d" $kind $count]
  }
  puts ""

  # Corner and mode that need the buffers
  puts "Endpoints without hold cells, final database, placement estimate"
  puts [format "%-8s %6s  %-28s  %-28s %8s" class total "margin 0: FF SS both none" "margin 20: FF SS both none" untimed]
  foreach class {scan data enable sram port gate logic} {
    set table [dict create]
    set untimed 0
    set total 0
    dict for {pin entry} $endpoints {
      if {[class_of $pin $entry] ne $class} {
        continue
      }
      incr total
      if {![dict exists $slow $pin] || ![dict exists $fast $pin]} {
        incr untimed
        continue
      }
      set slack_slow [mode_slack [dict get $slow $pin] $class]
      set slack_fast [mode_slack [dict get $fast $pin] $class]
      if {![number $slack_slow] || ![number $slack_fast]} {
        incr untimed
        continue
      }
      foreach margin {0 20} {
        set key [expr {$slack_fast < $margin ? ($slack_slow < $margin ? "both" : "FF") : ($slack_slow < $margin ? "SS" : "none")}]
        dict incr table $margin,$key
      }
    }
    if {$total == 0} {
      continue
    }
    set text {}
    foreach margin {0 20} {
      lappend text [format "%5d %5d %5d %5d" {*}[lmap key {FF SS both none} {count_of $table $margin,$key}]]
    }
    puts [format "%-8s %6d  %-28s  %-28s %8d" $class $total {*}$text $untimed]
  }

  # Scan-input adjacency and skew
  set hold_buffer_delay [lindex [dict get $routed_fast __buffer_delay] 0]
  set groups [dict create]
  set histogram [dict create]
  set zero_skew {}
  set skew_fast_all {}
  dict for {pin entry} $endpoints {
    lassign $entry class depth stage sink launch launch_leaf capture_leaf launch_gate capture_gate
    if {$class ne "scan" || $launch eq "-" || [string match port:* $launch]} {
      continue
    }
    set leaf [expr {$launch_leaf eq $capture_leaf ? "same leaf" : "other leaf"}]
    set gate [expr {$launch_gate eq $capture_gate ? ($launch_gate eq "ungated" ? "both ungated" : "same gate") : "other gate"}]
    dict lappend groups "$leaf, $gate" $pin
    set row_fast [dict get $routed_fast $pin]
    set row_slow [dict get $routed_slow $pin]
    set skew_fast [lindex $row_fast 2]
    set skew_slow [lindex $row_slow 2]
    if {![number $skew_fast] || ![number $skew_slow]} {
      fail "no skew at $pin"
    }
    lappend skew_fast_all $skew_fast
    set bin [expr {int(floor($skew_fast / 10.0)) * 10}]
    dict lappend histogram $bin $depth
    dict set skews $pin [list $skew_fast $skew_slow $depth $leaf $gate]
    set zs [lindex [dict get $fast $pin] 3]
    if {[number $zs]} {
      lappend zero_skew [list $zs $leaf]
    }
  }
  if {[dict size $groups] == 0} {
    fail "no scan-input endpoint with a launch flop"
  }

  puts ""
  puts "Scan-input endpoints by clock adjacency, final database with SPEF"
  puts [format "%-28s %6s %10s %10s %10s %10s" group endpoints "buffers" "skew FF" "skew SS" "max FF"]
  dict for {group pins} $groups {
    set buffers [lmap pin $pins {lindex [dict get $skews $pin] 2}]
    set fast_values [lmap pin $pins {lindex [dict get $skews $pin] 0}]
    set slow_values [lmap pin $pins {lindex [dict get $skews $pin] 1}]
    puts [format "%-28s %6d %10.2f %10.1f %10.1f %10.1f" $group [llength $pins] \
      [lindex [stats $buffers] 1] [lindex [stats $fast_values] 1] [lindex [stats $slow_values] 1] \
      [lindex [stats $fast_values] 4]]
  }

  puts ""
  puts "Skew at FF (capture minus launch), 10 ps bins, with hold cells per endpoint"
  puts [format "%-14s %8s %10s %10s" "skew (ps)" endpoints "mean cells" "max cells"]
  foreach bin [lsort -integer [dict keys $histogram]] {
    set values [dict get $histogram $bin]
    puts [format "%5d to %5d %8d %10.2f %10d" $bin [expr {$bin + 10}] [llength $values] \
      [lindex [stats $values] 1] [tcl::mathfunc::max {*}$values]]
  }

  # Zero-skew slack of a neighbour and the cells that each margin asks
  puts ""
  puts [format "Zero-skew Q-to-SI hold slack at FF, placement estimate, hold cell delay %.2f ps at FF" $hold_buffer_delay]
  puts [format "%-12s %6s %7s %7s %7s   %s" pairs count "mean" "sd" "min" "below margin / cells needed at 0, 5, 10, 20 ps"]
  foreach group {"same leaf" "other leaf" all} {
    set slacks {}
    foreach item $zero_skew {
      if {$group eq "all" || [lindex $item 1] eq $group} {
        lappend slacks [lindex $item 0]
      }
    }
    lassign [stats $slacks] count mean sd low high
    set text {}
    foreach margin {0 5 10 20} {
      set below 0
      set cells 0
      foreach slack $slacks {
        if {$slack < $margin} {
          incr below
          incr cells [expr {int(ceil(($margin - $slack) / $hold_buffer_delay))}]
        }
      }
      lappend text "$below/$cells"
    }
    puts [format "%-12s %6d %7.1f %7.1f %7.1f   %s" $group $count $mean $sd $low [join $text "  "]]
  }

  # Slack that routing takes
  puts ""
  puts "Hold slack at FF, final database with SPEF minus global route with its estimate"
  set differences {}
  set by_class [dict create]
  set worst_pin ""
  set worst 1e9
  dict for {pin entry} $endpoints {
    set class [class_of $pin $entry]
    if {![dict exists $grt $pin] || ![dict exists $routed_fast $pin]} {
      continue
    }
    set before [mode_slack [dict get $grt $pin] $class]
    set after [mode_slack [dict get $routed_fast $pin] $class]
    if {![number $before] || ![number $after]} {
      continue
    }
    set difference [expr {$after - $before}]
    lappend differences $difference
    dict lappend by_class $class $difference
    if {$difference < $worst} {
      set worst $difference
      set worst_pin $pin
    }
  }
  lassign [stats $differences] count mean sd low high
  if {$count == 0} {
    fail "no endpoint timed at both global route and final"
  }
  puts [format "endpoints %d  mean %+.2f ps  sd %.2f ps  worst %+.2f ps at %s  best %+.2f ps" \
    $count $mean $sd $low $worst_pin $high]
  dict for {class values} $by_class {
    lassign [stats $values] count mean sd low high
    puts [format "  %-8s %6d  mean %+6.2f ps  sd %5.2f ps  worst %+7.2f ps" $class $count $mean $sd $low]
  }
  foreach limit {-10 -5 -2 0} {
    set below 0
    foreach value $differences {
      if {$value < $limit} {
        incr below
      }
    }
    puts [format "  lost more than %3d ps: %6d" [expr {-$limit}] $below]
  }
  exit 0
}

# --------------------------------------------------------------------
# Timing sessions: libraries of one corner
# --------------------------------------------------------------------

set corner [need FEQ_CORNER]
if {$corner ni {slow fast}} {
  fail "corner '$corner' is not slow or fast"
}
set endpoints [read_table $work/hold_endpoints.txt]

switch -- $step {
  unbuffered -
  routed {
    set database [need_file FEQ_FINAL_ODB]
  }
  grt {
    set database [need_file FEQ_GRT_ODB]
  }
  default {
    fail "step '$step' is not structure, unbuffered, routed, grt or summary"
  }
}
if {$step eq "routed"} {
  set spef [need_file [expr {$corner eq "slow" ? "FEQ_SPEF_SLOW" : "FEQ_SPEF_FAST"}]]
}
set platform /opt/orfs/flow/platforms/asap7
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 OA 211120 INVBUF 220122 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      fail "found [llength $found] $group $vt $process libraries, not 1"
    }
    lappend libraries {*}$found
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
foreach library $libraries {
  if {![file exists $library]} {
    fail "no library $library"
  }
  read_liberty $library
}

read_db $database
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc [need_file FEQ_SDC]
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------
# Hold cells out, on a scratch copy
# --------------------------------------------------------------------

set block [ord::get_db_block]
if {$step eq "unbuffered"} {
  set names [split [string trim [read [open $work/hold_cells.txt]]] "\n"]
  set present [dict size [hold_cells $block]]
  if {[llength $names] == 0 || $present != [llength $names]} {
    fail "[llength $names] hold cells listed, $present in $database"
  }
  set tree_before 0
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|clkload|clock_split|sram_clock|port_clock|delaybuf)} [$inst getName]]} {
      incr tree_before
    }
  }
  set total_before [llength [$block getInsts]]

  # remove_buffers stripped every buffer of the block, the clock tree
  # included, even when given the hold cells by name (18,740 cells on run
  # 10), so the cells are taken out here net by net.
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "hold cell $name is not in $database"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]] > 0} {
      if {[llength [$in_net getBTerms]] > 0} {
        fail "hold cell $name joins two ports"
      }
      lassign [list $out_net $in_net] in_net out_net
    }
    set moved {}
    foreach pin [$out_net getITerms] {
      if {[$pin getInst] ne $inst} {
        lappend moved $pin
      }
    }
    odb::dbInst_destroy $inst
    foreach pin $moved {
      $pin disconnect
      $pin connect $in_net
    }
    odb::dbNet_destroy $out_net
  }

  set tree_after 0
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|clkload|clock_split|sram_clock|port_clock|delaybuf)} [$inst getName]]} {
      incr tree_after
    }
  }
  set left [dict size [hold_cells $block]]
  set removed [expr {$total_before - [llength [$block getInsts]]}]
  puts "removed $removed cells, $left hold cells left, clock tree cells $tree_before before and $tree_after after"
  if {$removed != [llength $names] - $left || $tree_after != $tree_before || $removed == 0} {
    fail "buffer removal touched other cells"
  }
  estimate_parasitics -placement
} elseif {$step eq "grt"} {
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "no global routes in $database ($message), placement estimate used"
    estimate_parasitics -placement
  } else {
    puts "parasitics       global routing"
  }
} else {
  read_spef $spef
  puts "parasitics       $spef"
}

# --------------------------------------------------------------------
# Endpoint slacks in both modes
# --------------------------------------------------------------------

proc sta_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} {
    return $pins
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 1} {
    return $ports
  }
  set pin [sta::find_pin $name]
  return [expr {$pin eq "NULL" ? "" : $pin}]
}

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return -
  }
  format %.3f $value
}

proc midpoint {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    return -
  }
  expr {($early + $late) / 2.0}
}

set objects [dict create]
set missing 0
dict for {pin entry} $endpoints {
  set object [sta_pin $pin]
  if {$object eq ""} {
    incr missing
    continue
  }
  dict set objects $pin $object
}
if {$missing > 0} {
  fail "$missing endpoint pins not found by the timer"
}

set slacks [dict create]
# Shift is timed with the scan enable free, as in the flow. Held at 1 by
# case analysis, it makes every gate's SE pin constant, and the timer then
# carries no clock through the ICG cells, so gated registers go untimed.
foreach mode {func shift} {
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  set timed 0
  dict for {pin object} $objects {
    if {[catch {ps [get_property $object slack_min]} slack]} {
      set slack -
    }
    dict lappend slacks $pin $slack
    if {$slack ne "-"} {
      incr timed
    }
  }
  puts "$mode mode: $timed of [dict size $objects] endpoints timed for hold"
  if {$timed == 0} {
    fail "no endpoint timed in $mode mode"
  }
}

# Clock skew and zero-skew slack of scan inputs, in shift mode. The
# zero-skew slack adds the midpoint skew back to the slack, which keeps
# the check's own margin, uncertainty and data derate.
set extras [dict create]
dict for {pin entry} $endpoints {
  lassign $entry class depth stage sink launch
  if {$class ne "scan" || $launch eq "-" || [string match port:* $launch]} {
    continue
  }
  set capture_clock [get_pins -quiet $sink/CLK]
  set launch_clock [get_pins -quiet $launch/CLK]
  if {[llength $capture_clock] != 1 || [llength $launch_clock] != 1} {
    fail "no clock pin at $sink or $launch"
  }
  set capture [midpoint $capture_clock]
  set start [midpoint $launch_clock]
  if {$capture eq "-" || $start eq "-"} {
    fail "no clock arrival at $sink or $launch"
  }
  set skew [expr {$capture - $start}]
  set zero_skew [ps [get_property [dict get $objects $pin] slack_min]]
  if {$zero_skew ne "-"} {
    set zero_skew [format %.3f [expr {$zero_skew + $skew}]]
  }
  dict set extras $pin [list [format %.3f $skew] $zero_skew]
}

# A hold cell that drives logic protects the endpoints behind it, so the
# endpoint of the worst hold path through each such pin is kept. The
# search is slow and the answer does not depend on the parasitics, so it
# runs in the unbuffered sessions only.
set through [open $work/hold_logic_${step}_$corner.txt w]
dict for {pin entry} $endpoints {
  if {[lindex $entry 0] ne "logic" || $step ne "unbuffered"} {
    continue
  }
  set ends [find_timing_paths -through [dict get $objects $pin] -path_delay min -group_path_count 1]
  if {[llength $ends] == 0} {
    puts $through [join [list $pin - -] "\t"]
    continue
  }
  set end_pin [[lindex $ends 0] pin]
  set db_pin [sta::sta_to_db_pin $end_pin]
  if {$db_pin eq "NULL"} {
    set kind port
  } else {
    set master [[$db_pin getInst] getMaster]
    set term [[$db_pin getMTerm] getName]
    set kind [expr {[$master isBlock] ? "sram" : ($term eq "SI" ? "scan" : "data")}]
  }
  puts $through [join [list $pin $kind [get_full_name $end_pin]] "\t"]
}
close $through

# Delay of one hold cell at this corner, in the routed sessions
set delays {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set input [get_pins -quiet [[$inst findITerm A] getName]]
  set output [get_pins -quiet [[$inst findITerm Y] getName]]
  set in_time [get_property $input arrival_min_rise]
  set out_time [get_property $output arrival_min_rise]
  if {[string is double -strict $in_time] && [string is double -strict $out_time] && abs($out_time) < 1e9} {
    lappend delays [expr {$out_time - $in_time}]
  }
}

set out [open $work/hold_${step}_$corner.txt w]
dict for {pin values} $slacks {
  set extra [expr {[dict exists $extras $pin] ? [dict get $extras $pin] : {- -}}]
  puts $out [join [list $pin {*}$values {*}$extra] "\t"]
}
if {[llength $delays] > 0} {
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  puts $out [join [list __buffer_delay [format %.3f $mean] [llength $delays]] "\t"]
  puts [format "hold cell delay, A to Y early rise: %.2f ps mean over %d cells" $mean [llength $delays]]
}
close $out
puts "wrote $work/hold_${step}_$corner.txt"

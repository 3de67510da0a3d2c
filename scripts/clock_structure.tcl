# ====================================================================
# clock_structure.tcl   Clock tree levels, gates and sinks at SS
# ====================================================================

proc fail {text} {
  puts "CLOCK STRUCTURE FAIL: $text"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set database [need FEQ_ODB]
set parasitics [need FEQ_PARASITICS]
set sdc [need FEQ_SDC]
set work [need FEQ_WORK]
file mkdir $work
foreach path [list $database $sdc] {
  if {![file exists $path]} {
    fail "no file at $path"
  }
}
if {$parasitics ne "extract" && ![file exists $parasitics]} {
  fail "no SPEF at $parasitics"
}

# --------------------------------------------------------------------
# Libraries, database and parasitics
# --------------------------------------------------------------------

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 OA 211120 INVBUF 220122 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      fail "found [llength $found] $group $vt SS libraries, not 1"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $database
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/structure_slow.spef
  read_spef $work/structure_slow.spef
} else {
  read_spef $parasitics
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scene [sta::cmd_scene]
set header "# made by scripts/clock_structure.tcl"
set source_lines [list \
  "database    $database" \
  "parasitics  $parasitics" \
  "constraints $sdc" \
  "corner      SS (0.63 V, 100 C), propagated clocks, default activity"]

# --------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc short_master {name} {
  return [string map {_ASAP7_75t_ _} $name]
}

# Midpoint of early and late rise, in ps, as at sign-off
proc arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "timer has no pin $name"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    fail "no clock arrival at $name"
  }
  expr {($early + $late) / 2.0}
}

# Total power of one instance at SS, in mW
proc power_of {name} {
  global scene
  set inst [sta::find_instance $name]
  if {$inst eq "NULL"} {
    fail "timer has no instance $name"
  }
  set total [lindex [sta::instance_power $inst $scene] 3]
  if {![string is double -strict $total] || $total != $total} {
    fail "no power for $name"
  }
  expr {$total * 1e3}
}

# Routed length of a net in um, vias left out
proc wire_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "clock net [$net getName] has no routed wire"
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  set length 0
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        incr length [$shape getLength]
      }
    }
  }
  expr {$length / $dbu}
}

proc load_count {net} {
  set count 0
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The builder places some cells inside the hierarchy (u_core_regs/delaybuf_60_clk),
# so the kind is read from the last part of the name. A slash escaped by a
# backslash belongs to the name (clkbuf_leaf_3_u_back\/demapper_clock\[0\]).
proc kind_of {name master} {
  if {[regexp {^(ICGx[0-9p]+)_} $master -> size]} {
    return $size
  }
  regexp {(?:[^/\\]|\\.)*$} $name leaf
  foreach prefix {clkbuf clkload clock_split_buffer sram_clock_buffer port_clock_buffer delaybuf} {
    if {[string match $prefix* $leaf]} {
      return $prefix
    }
  }
  return other
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc rank {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

proc counts_text {names} {
  set tally [dict create]
  foreach name $names {
    dict incr tally $name
  }
  set parts {}
  foreach name [lsort [dict keys $tally]] {
    lappend parts "$name [dict get $tally $name]"
  }
  join $parts ", "
}

proc emit {file lines} {
  global work header
  set handle [open $work/$file w]
  puts $handle $header
  puts $handle [join $lines "\n"]
  close $handle
  puts ""
  puts "== $work/$file"
  puts [join $lines "\n"]
}

# --------------------------------------------------------------------
# Tree walk from each clock port
# --------------------------------------------------------------------

# A cell record holds its clock, kind, master, depth (clock cells above
# it), group (trunk, gate or below gate), parent cell, gates and delaybuf
# count above it, and its output net. A sink record is a register or SRAM
# clock pin with the same path attributes.
set cells [dict create]
set sinks [dict create]
set port_nets [dict create]

foreach clock {clk pclk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on clock port $clock"
  }
  dict set port_nets $clock [$bterm getNet]
  set queue [list [list [$bterm getNet] 0 port {} 0]]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set later {}
    foreach item $queue {
      lassign $item net depth parent gates delays
      if {[dict exists $visited [$net getName]]} {
        fail "clock net [$net getName] is reached twice"
      }
      dict set visited [$net getName] 1
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        set master_name [$master getName]
        set terminal [[$pin getMTerm] getName]
        set is_gate [string match ICG* $master_name]
        if {$is_gate || [regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
          if {$terminal ne [expr {$is_gate ? "CLK" : "A"}]} {
            fail "clock $clock reaches $name/$terminal, which is not a clock input"
          }
          set kind [kind_of $name $master_name]
          if {$is_gate} {
            set group gate
          } elseif {[llength $gates] > 0} {
            set group below
          } else {
            set group trunk
          }
          set output NULL
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              set output [$other getNet]
            }
          }
          dict set cells $name [dict create clock $clock kind $kind master [short_master $master_name] \
            depth $depth group $group parent $parent gates $gates delays $delays output $output \
            input $name/$terminal inst $inst]
          if {$output ne "NULL"} {
            set below_gates [expr {$is_gate ? [concat $gates [list $name]] : $gates}]
            set below_delays [expr {$kind eq "delaybuf" ? $delays + 1 : $delays}]
            lappend later [list $output [expr {$depth + 1}] $name $below_gates $below_delays]
          }
        } elseif {[$master isBlock] || [$master isSequential]} {
          if {![$master isBlock] && $terminal ne "CLK"} {
            fail "clock $clock reaches $name/$terminal, which is not a clock pin"
          }
          dict set sinks $name/$terminal [dict create clock $clock name [plain $name] inst $inst \
            type [expr {[$master isBlock] ? "sram" : "register"}] depth $depth parent $parent \
            gates $gates delays $delays]
        } else {
          fail "clock $clock reaches $name ($master_name), which is not a buffer, gate, register or SRAM"
        }
      }
    }
    set queue $later
  }
}

# Fanout, wire, power and arrival of every cell
dict for {name cell} $cells {
  set net [dict get $cell output]
  if {$net eq "NULL"} {
    set fanout 0
    set length 0.0
  } else {
    set fanout [load_count $net]
    set length [expr {$fanout > 0 ? [wire_length $net] : 0.0}]
  }
  dict set cells $name fanout $fanout
  dict set cells $name wire $length
  dict set cells $name power [power_of $name]
  dict set cells $name arrival [arrival [dict get $cell input]]
  dict set cells $name location [centre [dict get $cell inst]]
}
dict for {key sink} $sinks {
  dict set sinks $key arrival [arrival $key]
  dict set sinks $key location [centre [dict get $sink inst]]
}

# Activity that the timer gives a trunk pin and a gate output
set gated_pin ""
dict for {name cell} $cells {
  if {[dict get $cell clock] eq "clk" && [dict get $cell group] eq "gate" && [dict get $cell output] ne "NULL"} {
    set gated_pin $name/GCLK
    break
  }
}
foreach name [list clkbuf_0_clk/Y $gated_pin] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [catch {get_property $pin activity} activity]} {
    set activity unavailable
  }
  lappend source_lines [format "activity    %-44s %s" [plain $name] $activity]
}

# --------------------------------------------------------------------
# Levels of each tree
# --------------------------------------------------------------------

set level_lines $source_lines
lappend level_lines "depth counts the clock cells above a cell, fanout the input pins on its output net,"
lappend level_lines "wire the routed length of that net, power the total power of the cells (internal,"
lappend level_lines "switching of the output net and leakage). The power of register clock pins is not included."
foreach clock {clk pclk} {
  set port_net [dict get $port_nets $clock]
  lappend level_lines ""
  lappend level_lines [format "%s port net: fanout %d, wire %.1f um" $clock [load_count $port_net] [wire_length $port_net]]
  lappend level_lines [format "%-6s %-6s %5s %5s %5s %7s %6s %9s %9s %9s  %s" \
    clock group depth cells loads fanout max wire_um power_mW input_ps masters]
  set rows [dict create]
  dict for {name cell} $cells {
    if {[dict get $cell clock] ne $clock} {
      continue
    }
    dict lappend rows [list [dict get $cell group] [dict get $cell depth]] $name
  }
  set all_cells 0
  set all_loads 0
  set all_wire [wire_length $port_net]
  set all_power 0.0
  set total_lines {}
  foreach group {trunk gate below} {
    set group_cells 0
    set group_loads 0
    set group_wire 0.0
    set group_power 0.0
    foreach key [lsort -integer -index 1 [lsearch -all -inline -index 0 [dict keys $rows] $group]] {
      set names [dict get $rows $key]
      set loads 0
      set fanouts {}
      set wire 0.0
      set power 0.0
      set inputs {}
      set masters {}
      foreach name $names {
        set cell [dict get $cells $name]
        if {[dict get $cell kind] eq "clkload"} {
          incr loads
        } else {
          lappend fanouts [dict get $cell fanout]
        }
        set wire [expr {$wire + [dict get $cell wire]}]
        set power [expr {$power + [dict get $cell power]}]
        lappend inputs [dict get $cell arrival]
        lappend masters [dict get $cell master]
      }
      set fanout_max [expr {[llength $fanouts] > 0 ? [tcl::mathfunc::max {*}$fanouts] : 0}]
      lappend level_lines [format "%-6s %-6s %5d %5d %5d %7.2f %6d %9.1f %9.3f %9.1f  %s" \
        $clock $group [lindex $key 1] [llength $names] $loads [mean $fanouts] $fanout_max $wire $power \
        [mean $inputs] [counts_text $masters]]
      incr group_cells [llength $names]
      incr group_loads $loads
      set group_wire [expr {$group_wire + $wire}]
      set group_power [expr {$group_power + $power}]
    }
    if {$group_cells > 0} {
      lappend total_lines [format "%-6s %-6s %5s %5d %5d %7s %6s %9.1f %9.3f" $clock $group all \
        $group_cells $group_loads "" "" $group_wire $group_power]
    }
    incr all_cells $group_cells
    incr all_loads $group_loads
    set all_wire [expr {$all_wire + $group_wire}]
    set all_power [expr {$all_power + $group_power}]
  }
  lappend level_lines {*}$total_lines
  lappend level_lines [format "%-6s %-6s %5s %5d %5d %7s %6s %9.1f %9.3f  (wire includes the port net)" \
    $clock tree all $all_cells $all_loads "" "" $all_wire $all_power]
}

# Cells by kind and depth
foreach clock {clk pclk} {
  set kinds [dict create rows {}]
  set depth_top 0
  dict for {name cell} $cells {
    if {[dict get $cell clock] ne $clock} {
      continue
    }
    set row "[dict get $cell group] [dict get $cell kind]"
    dict incr kinds $row,[dict get $cell depth]
    dict set kinds rows $row 1
    set depth_top [expr {max($depth_top, [dict get $cell depth])}]
  }
  lappend level_lines ""
  lappend level_lines "$clock cells by group, kind and depth"
  set line [format "%-28s" "group kind"]
  for {set depth 0} {$depth <= $depth_top} {incr depth} {
    append line [format " %5d" $depth]
  }
  lappend level_lines "$line   total"
  foreach group {trunk gate below} {
    foreach row [lsort [dict keys [dict get $kinds rows]]] {
      if {[lindex $row 0] ne $group} {
        continue
      }
      set line [format "%-28s" $row]
      set total 0
      for {set depth 0} {$depth <= $depth_top} {incr depth} {
        set count [expr {[dict exists $kinds $row,$depth] ? [dict get $kinds $row,$depth] : 0}]
        append line [format " %5s" [expr {$count > 0 ? $count : "."}]]
        incr total $count
      }
      lappend level_lines [format "%s   %5d" $line $total]
    }
  }
}
emit structure_levels.txt $level_lines

# --------------------------------------------------------------------
# Gates
# --------------------------------------------------------------------

# Every register below a gate counts for it, also behind a lower gate.
set below [dict create]
dict for {key sink} $sinks {
  foreach gate [dict get $sink gates] {
    dict lappend below $gate $key
  }
}
set gate_rows {}
dict for {name cell} $cells {
  if {[dict get $cell group] ne "gate"} {
    continue
  }
  if {![dict exists $below $name]} {
    fail "gate $name has no register below it"
  }
  set keys [dict get $below $name]
  set xs {}
  set ys {}
  set times {}
  foreach key $keys {
    lassign [dict get $sinks $key location] x y
    lappend xs $x
    lappend ys $y
    lappend times [dict get $sinks $key arrival]
  }
  lassign [dict get $cell location] gate_x gate_y
  set centroid_x [mean $xs]
  set centroid_y [mean $ys]
  set farthest 0.0
  foreach x $xs y $ys {
    set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  set direct 0
  foreach key $keys {
    if {[lindex [dict get $sinks $key gates] end] eq $name} {
      incr direct
    }
  }
  set parent [dict get $cell parent]
  set parent_kind [expr {$parent eq "port" ? "port" : [dict get $cells $parent kind]}]
  lappend gate_rows [dict create name [plain $name] clock [dict get $cell clock] depth [dict get $cell depth] \
    master [dict get $cell master] level [expr {[llength [dict get $cell gates]] + 1}] \
    registers [llength $keys] direct $direct \
    distance [expr {abs($centroid_x - $gate_x) + abs($centroid_y - $gate_y)}] farthest $farthest \
    width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
    arrival [mean $times] skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
    delays [dict get $cell delays] parent_kind $parent_kind input [dict get $cell arrival]]
}

proc gate_line {row} {
  format "%-52s %-4s %5d %-8s %5d %5d %5d %8.1f %8.1f %7.1f %7.1f %7.1f %8.1f %6.1f %5d  %s" \
    [dict get $row name] [dict get $row clock] [dict get $row depth] [dict get $row master] \
    [dict get $row level] [dict get $row registers] [dict get $row direct] [dict get $row distance] \
    [dict get $row farthest] [dict get $row width] [dict get $row height] [dict get $row input] \
    [dict get $row arrival] [dict get $row skew] [dict get $row delays] [dict get $row parent_kind]
}
set gate_title [format "%-52s %-4s %5s %-8s %5s %5s %5s %8s %8s %7s %7s %7s %8s %6s %5s  %s" \
  gate clock depth master level regs own cent_um far_um bbox_w bbox_h clk_ps mean_ps skew delay parent]

set gate_lines $source_lines
lappend gate_lines "depth counts the clock cells above the gate, level is 1 for a gate on the tree and 2 for"
lappend gate_lines "a gate below another, regs counts every register below (own: those whose nearest gate it"
lappend gate_lines "is), cent_um is the Manhattan distance from the gate to the centroid of its registers and"
lappend gate_lines "far_um to the farthest one, bbox the extent of the register centres, delay the delaybuf"
lappend gate_lines "cells above the gate, clk_ps the arrival at its CLK pin, mean_ps the mean register arrival"
lappend gate_lines "and skew its spread, parent the kind of the cell that drives its CLK pin"
lappend gate_lines $gate_title
foreach row [lsort -command {apply {{a b} {
    set order [expr {[dict get $a depth] - [dict get $b depth]}]
    expr {$order != 0 ? $order : [string compare [dict get $a name] [dict get $b name]]}
  }}} $gate_rows] {
  lappend gate_lines [gate_line $row]
}
emit structure_gates.txt $gate_lines

# Distributions over the gates of clk
set clk_gates {}
foreach row $gate_rows {
  if {[dict get $row clock] eq "clk"} {
    lappend clk_gates $row
  }
}
set summary_lines $source_lines
lappend summary_lines ""
lappend summary_lines "Gates by clock and master"
foreach clock {clk pclk} {
  set masters {}
  foreach row $gate_rows {
    if {[dict get $row clock] eq $clock} {
      lappend masters [dict get $row master]
    }
  }
  lappend summary_lines [format "  %-5s %4d  %s" $clock [llength $masters] [counts_text $masters]]
}

lappend summary_lines ""
lappend summary_lines "clk gates by depth"
lappend summary_lines [format "%5s %6s %6s %6s %6s %6s %9s %9s %10s %7s  %s" depth gates ICGx4 ICGx1 level1 level2 \
  registers mean_ps "cent_um" delay parents]
set by_depth [dict create]
foreach row $clk_gates {
  dict lappend by_depth [dict get $row depth] $row
}
foreach depth [lsort -integer [dict keys $by_depth]] {
  set rows [dict get $by_depth $depth]
  set large [llength [lsearch -all [lmap row $rows {dict get $row master}] ICGx4*]]
  set upper [llength [lsearch -all [lmap row $rows {dict get $row level}] 1]]
  set registers [tcl::mathop::+ {*}[lmap row $rows {dict get $row direct}]]
  set weighted 0.0
  foreach row $rows {
    set weighted [expr {$weighted + [dict get $row arrival] * [dict get $row direct]}]
  }
  lappend summary_lines [format "%5d %6d %6d %6d %6d %6d %9d %9.1f %10.1f %7.1f  %s" $depth [llength $rows] $large \
    [expr {[llength $rows] - $large}] $upper [expr {[llength $rows] - $upper}] $registers [expr {$registers > 0 ? $weighted / $registers : 0.0}] \
    [mean [lmap row $rows {dict get $row distance}]] [mean [lmap row $rows {dict get $row delays}]] \
    [counts_text [lmap row $rows {dict get $row parent_kind}]]]
}
lappend summary_lines "(registers and mean_ps count the registers whose nearest gate is at that depth)"

lappend summary_lines ""
lappend summary_lines "clk gates, quartiles by rank"
lappend summary_lines [format "%-28s %8s %8s %8s %8s %8s %8s" figure min q1 median q3 max mean]
foreach {label key} {
  "registers below"       registers
  "centroid distance um"  distance
  "farthest register um"  farthest
  "bbox width um"         width
  "bbox height um"        height
  "mean arrival ps"       arrival
  "skew inside ps"        skew
  "delaybuf above"        delays
} {
  set values [lmap row $clk_gates {dict get $row $key}]
  lappend summary_lines [format "%-28s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $label \
    [rank $values 0] [rank $values 0.25] [rank $values 0.5] [rank $values 0.75] [rank $values 1] [mean $values]]
}

lappend summary_lines ""
lappend summary_lines "clk gates by registers below"
foreach {low high} {1 1 2 8 9 16 17 32 33 64 65 128 129 256 257 100000} {
  set count 0
  foreach row $clk_gates {
    if {[dict get $row registers] >= $low && [dict get $row registers] <= $high} {
      incr count
    }
  }
  lappend summary_lines [format "  %5d to %-6s %4d" $low [expr {$high == 100000 ? "more" : $high}] $count]
}

lappend summary_lines ""
lappend summary_lines "clk gates by centroid distance"
foreach {low high} {0 10 10 20 20 40 40 80 80 160 160 100000} {
  set count 0
  foreach row $clk_gates {
    if {[dict get $row distance] >= $low && [dict get $row distance] < $high} {
      incr count
    }
  }
  lappend summary_lines [format "  %5d to %-6s um %4d" $low [expr {$high == 100000 ? "more" : $high}] $count]
}

lappend summary_lines ""
lappend summary_lines "clk gates by delaybuf cells above"
set by_delay [dict create]
foreach row $clk_gates {
  dict lappend by_delay [dict get $row delays] [dict get $row direct]
}
foreach delays [lsort -integer [dict keys $by_delay]] {
  lappend summary_lines [format "  %2d delaybuf %4d gates %6d registers" $delays \
    [llength [dict get $by_delay $delays]] [tcl::mathop::+ {*}[dict get $by_delay $delays]]]
}

lappend summary_lines ""
lappend summary_lines "Ten clk gates farthest from the centroid of their registers"
lappend summary_lines $gate_title
foreach row [lrange [lsort -decreasing -command {apply {{a b} {
    expr {[dict get $a distance] < [dict get $b distance] ? -1 : [dict get $a distance] > [dict get $b distance] ? 1 : 0}
  }}} $clk_gates] 0 9] {
  lappend summary_lines [gate_line $row]
}
emit structure_gate_summary.txt $summary_lines

# --------------------------------------------------------------------
# Sinks outside the gates
# --------------------------------------------------------------------

# Port registers are found by walking the netlist from each data port
# through combinational cells. Clock ports and the two mode inputs held by
# case analysis are left out.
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
          lappend found [$inst getName]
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

set port_insts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk pclk scan_en test_mode} || [$bterm getNet] eq "NULL" ||
      [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  foreach inst [port_registers [$bterm getNet] $direction] {
    dict set port_insts $inst 1
  }
}

proc sink_set {filter} {
  global sinks port_insts
  set keys {}
  dict for {key sink} $sinks {
    if $filter {
      lappend keys $key
    }
  }
  return $keys
}

set groups [list \
  "clk registers"          [sink_set {[dict get $sink clock] eq "clk" && [dict get $sink type] eq "register"}] \
  "clk gated registers"    [sink_set {[dict get $sink clock] eq "clk" && [dict get $sink type] eq "register" && [llength [dict get $sink gates]] > 0}] \
  "clk ungated registers"  [sink_set {[dict get $sink clock] eq "clk" && [dict get $sink type] eq "register" && [llength [dict get $sink gates]] == 0}] \
  "clk SRAM clock pins"    [sink_set {[dict get $sink clock] eq "clk" && [dict get $sink type] eq "sram"}] \
  "clk registers and SRAM" [sink_set {[dict get $sink clock] eq "clk"}] \
  "clk port registers"     [sink_set {[dict get $sink clock] eq "clk" && [dict exists $port_insts [[dict get $sink inst] getName]]}] \
  "clk port, ungated"      [sink_set {[dict get $sink clock] eq "clk" && [dict exists $port_insts [[dict get $sink inst] getName]] && [llength [dict get $sink gates]] == 0}] \
  "pclk registers"         [sink_set {[dict get $sink clock] eq "pclk"}] \
  "pclk port registers"    [sink_set {[dict get $sink clock] eq "pclk" && [dict exists $port_insts [[dict get $sink inst] getName]]}] \
  "pclk ungated registers" [sink_set {[dict get $sink clock] eq "pclk" && [llength [dict get $sink gates]] == 0}]]

set sink_lines $source_lines
lappend sink_lines "arrival is the midpoint of early and late rise at the clock pin, skew is latest minus"
lappend sink_lines "earliest, bbox the extent of the instance centres (x0 y0 x1 y1, um), depth the clock"
lappend sink_lines "cells above the pin, feeders the cells that drive the clock nets of the set, by kind"
lappend sink_lines [format "%-24s %5s %9s %9s %9s %7s %-27s %-6s %-6s  %s" \
  set pins min_ps mean_ps max_ps skew "bbox um" depth delay feeders]
foreach {label keys} $groups {
  if {[llength $keys] == 0} {
    lappend sink_lines [format "%-24s %5d" $label 0]
    continue
  }
  set times {}
  set xs {}
  set ys {}
  set depths {}
  set delays {}
  set feeders [dict create]
  foreach key $keys {
    set sink [dict get $sinks $key]
    lappend times [dict get $sink arrival]
    lassign [dict get $sink location] x y
    lappend xs $x
    lappend ys $y
    lappend depths [dict get $sink depth]
    lappend delays [dict get $sink delays]
    set parent [dict get $sink parent]
    dict set feeders $parent [expr {$parent eq "port" ? "port" : [dict get $cells $parent kind]}]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lappend sink_lines [format "%-24s %5d %9.1f %9.1f %9.1f %7.1f %-27s %-6s %-6s  %s" $label [llength $keys] \
    $low [mean $times] $high [expr {$high - $low}] \
    [format "%.0f %.0f %.0f %.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] \
    "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]" \
    "[tcl::mathfunc::min {*}$delays]-[tcl::mathfunc::max {*}$delays]" \
    [counts_text [dict values $feeders]]]
}

lappend sink_lines ""
lappend sink_lines "SRAM clock pins of clk"
lappend sink_lines [format "%-40s %8s %8s %9s %5s %5s  %s" pin x_um y_um arrival depth delay "feeder, its parent"]
foreach key [lsort [dict get $groups "clk SRAM clock pins"]] {
  set sink [dict get $sinks $key]
  lassign [dict get $sink location] x y
  set parent [dict get $sink parent]
  lappend sink_lines [format "%-40s %8.1f %8.1f %9.1f %5d %5d  %s, %s" [plain $key] $x $y \
    [dict get $sink arrival] [dict get $sink depth] [dict get $sink delays] [plain $parent] \
    [plain [dict get $cells $parent parent]]]
}

lappend sink_lines ""
lappend sink_lines "Leaves of the ungated clk registers"
lappend sink_lines [format "%-28s %5s %5s %9s %9s %8s %8s %5s %5s  %s" leaf pins port min_ps max_ps x_um y_um depth delay parent]
set leaves [dict create]
foreach key [dict get $groups "clk ungated registers"] {
  dict lappend leaves [dict get $sinks $key parent] $key
}
foreach leaf [lsort -dictionary [dict keys $leaves]] {
  set keys [dict get $leaves $leaf]
  set times [lmap key $keys {dict get $sinks $key arrival}]
  set ports 0
  foreach key $keys {
    if {[dict exists $port_insts [[dict get $sinks $key inst] getName]]} {
      incr ports
    }
  }
  set cell [dict get $cells $leaf]
  lassign [dict get $cell location] x y
  lappend sink_lines [format "%-28s %5d %5d %9.1f %9.1f %8.1f %8.1f %5d %5d  %s" [plain $leaf] [llength $keys] $ports \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $x $y [dict get $cell depth] \
    [dict get $cell delays] [plain [dict get $cell parent]]]
}

lappend sink_lines ""
lappend sink_lines "clk registers and SRAM pins by delaybuf cells above"
set by_delay [dict create]
foreach key [dict get $groups "clk registers and SRAM"] {
  dict lappend by_delay [dict get $sinks $key delays] [dict get $sinks $key arrival]
}
foreach delays [lsort -integer [dict keys $by_delay]] {
  set times [dict get $by_delay $delays]
  lappend sink_lines [format "  %2d delaybuf %6d pins  mean %6.1f ps" $delays [llength $times] [mean $times]]
}

lappend sink_lines ""
lappend sink_lines "clk registers and SRAM pins by depth"
set by_depth [dict create]
foreach key [dict get $groups "clk registers and SRAM"] {
  dict lappend by_depth [dict get $sinks $key depth] [dict get $sinks $key arrival]
}
foreach depth [lsort -integer [dict keys $by_depth]] {
  set times [dict get $by_depth $depth]
  lappend sink_lines [format "  depth %2d %6d pins  mean %6.1f ps" $depth [llength $times] [mean $times]]
}

# Each delaybuf with what hangs below it
set delay_lines {}
set hanging [dict create]
dict for {key sink} $sinks {
  set parent [dict get $sink parent]
  while {$parent ne "port"} {
    if {[dict get $cells $parent kind] eq "delaybuf"} {
      dict lappend hanging $parent $key
    }
    set parent [dict get $cells $parent parent]
  }
}
lappend sink_lines ""
lappend sink_lines "delaybuf cells of clk, with the clock pins and the gates below each"
lappend sink_lines [format "%-28s %-6s %5s %6s %6s %6s %8s %8s  %s" cell group depth fanout pins gates x_um y_um parent]
foreach name [lsort -dictionary [dict keys $cells]] {
  set cell [dict get $cells $name]
  if {[dict get $cell kind] ne "delaybuf" || [dict get $cell clock] ne "clk"} {
    continue
  }
  set keys [expr {[dict exists $hanging $name] ? [dict get $hanging $name] : {}}]
  set gates {}
  foreach key $keys {
    foreach gate [dict get $sinks $key gates] {
      if {[dict get $cells $gate depth] > [dict get $cell depth]} {
        dict set gates $gate 1
      }
    }
  }
  lassign [dict get $cell location] x y
  lappend sink_lines [format "%-28s %-6s %5d %6d %6d %6d %8.1f %8.1f  %s" [plain $name] [dict get $cell group] \
    [dict get $cell depth] [dict get $cell fanout] [llength $keys] [dict size $gates] $x $y [plain [dict get $cell parent]]]
}
emit structure_sinks.txt $sink_lines

# --------------------------------------------------------------------
# Figures to compare
# --------------------------------------------------------------------

set check_lines $source_lines
foreach label {"clk registers" "clk registers and SRAM" "pclk registers"} {
  set times [lmap key [dict get $groups $label] {dict get $sinks $key arrival}]
  lappend check_lines [format "%-24s %5d pins  mean %6.1f ps  skew %6.1f ps" $label [llength $times] \
    [mean $times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
lappend check_lines [format "%-24s %5d" "clk SRAM clock pins" [llength [dict get $groups "clk SRAM clock pins"]]]
lappend check_lines [format "%-24s %5d" "clk port registers" [llength [dict get $groups "clk port registers"]]]
lappend check_lines [format "%-24s %5d" "pclk port registers" [llength [dict get $groups "pclk port registers"]]]
set masters {}
dict for {name cell} $cells {
  if {[dict get $cell group] eq "gate"} {
    lappend masters [dict get $cell master]
  }
}
lappend check_lines [format "%-24s %5d  %s" "gates on both clocks" [llength $masters] [counts_text $masters]]
set block_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend block_gates [short_master [[$inst getMaster] getName]]
  }
}
lappend check_lines [format "%-24s %5d  %s" "gates in the block" [llength $block_gates] [counts_text $block_gates]]

# clock_census.tcl matches the kind against the whole name
set whole {}
set last {}
dict for {name cell} $cells {
  if {[dict get $cell clock] ne "clk" || [dict get $cell group] eq "gate"} {
    continue
  }
  lappend last [dict get $cell kind]
  set kind other
  foreach prefix {clkbuf clkload clock_split_buffer sram_clock_buffer port_clock_buffer delaybuf} {
    if {[string match $prefix* [plain $name]]} {
      set kind $prefix
    }
  }
  lappend whole $kind
}
set domains 0
foreach row $clk_gates {
  if {[dict get $row direct] > 0} {
    incr domains
  }
}
lappend check_lines [format "%-24s %5d  of %d clk gates have registers of their own" "clk gate domains" $domains [llength $clk_gates]]

# Tree cells that reach no register, SRAM or gate
set reach [dict create]
dict for {key sink} $sinks {
  set parent [dict get $sink parent]
  while {$parent ne "port" && ![dict exists $reach $parent]} {
    dict set reach $parent 1
    set parent [dict get $cells $parent parent]
  }
}
set idle {}
dict for {name cell} $cells {
  if {[dict get $cell kind] ne "clkload" && ![dict exists $reach $name]} {
    lappend idle "[plain $name] ([dict get $cell clock], fanout [dict get $cell fanout])"
  }
}
lappend check_lines [format "%-24s %5d  %s" "cells reaching no sink" [llength $idle] [join [lsort -dictionary $idle] ", "]]
lappend check_lines "clk tree cells by kind, last part of the name: [counts_text $last]"
lappend check_lines "clk tree cells by kind, whole name:           [counts_text $whole]"
if {[llength $block_gates] != [llength $masters]} {
  fail "[llength $block_gates] gates in the block, [llength $masters] on the clock trees"
}
emit structure_check.txt $check_lines
puts ""
puts "CLOCK STRUCTURE DONE"

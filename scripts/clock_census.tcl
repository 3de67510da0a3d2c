# ====================================================================
# clock_census.tcl   Insertion, domain skew and cells of clk
# ====================================================================

proc fail {text} {
  puts "CLOCK CENSUS FAIL: $text"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set database [need FEQ_ODB]
set corner [need FEQ_CORNER]
set parasitics [need FEQ_PARASITICS]
set work [need FEQ_WORK]
set sdc [need FEQ_SDC]
file mkdir $work
if {$corner ni {slow fast}} {
  fail "corner '$corner' is not slow or fast"
}
foreach path [list $database $sdc] {
  if {![file exists $path]} {
    fail "no file at $path"
  }
}
if {$parasitics ni {placement extract} && ![file exists $parasitics]} {
  fail "no SPEF at $parasitics"
}

# --------------------------------------------------------------------
# Libraries, database and parasitics
# --------------------------------------------------------------------

set platform /opt/orfs/flow/platforms/asap7
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 OA 211120 INVBUF 220122 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      fail "found [llength $found] $group $vt $process libraries, not 1"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $database
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/census_$corner.spef
    read_spef $work/census_$corner.spef
  }
  default {
    read_spef $parasitics
  }
}
puts "database         $database"
puts "parasitics       $parasitics"
puts "corner           $corner"

# --------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Midpoint of early and late rise, in ps, as at sign-off
proc arrival {pin} {
  set sta_pin [sta::find_pin [$pin getName]]
  if {$sta_pin eq "NULL"} {
    fail "timer has no pin [$pin getName]"
  }
  set early [get_property $sta_pin arrival_min_rise]
  set late [get_property $sta_pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    fail "no clock arrival at [$pin getName]"
  }
  expr {($early + $late) / 2.0}
}

proc slew {pin} {
  get_property [sta::find_pin [$pin getName]] slew_max
}

proc input_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# Stages from the clock port down to a clock pin, each as
# {input pin, output pin, cell name, master}
proc clock_path {pin} {
  set stages {}
  set net [$pin getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [lreverse $stages]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      fail "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [input_of $inst]
    if {$input eq "NULL"} {
      fail "clock path of [$pin getName] passes [$inst getName], which is not a buffer or gate"
    }
    lappend stages [list $input $driver [$inst getName] [[$inst getMaster] getName]]
    set net [$input getNet]
  }
}

# --------------------------------------------------------------------
# Register clock pins of clk
# --------------------------------------------------------------------

set registers {}
foreach sta_pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set pin [sta::sta_to_db_pin $sta_pin]
  if {$pin eq "NULL"} {
    continue
  }
  set master [[$pin getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  lappend registers $pin
}
if {[llength $registers] == 0} {
  fail "no register clock pins on clk"
}

# Per register: arrival, components, gate and path attributes
set rows {}
foreach pin $registers {
  set path [clock_path $pin]
  if {[llength $path] == 0} {
    fail "[$pin getName] hangs on the clock port"
  }
  set time [arrival $pin]
  set gates [lsearch -all -index 3 -glob $path ICG*]
  set leaf_index [expr {[string match ICG* [lindex $path end 3]] ? [llength $path] : [llength $path] - 1}]
  if {[llength $gates] > 0} {
    set trunk_end [lindex $gates 0]
  } else {
    set trunk_end [expr {max(0, $leaf_index - 1)}]
  }

  # Stage delays: wire into each stage input, then the cell. The wire into
# the root buffer carries the port's driving cell and is kept apart.
  set port 0.0
  set trunk_wire 0.0
  set trunk_cell 0.0
  set gate 0.0
  set branch 0.0
  set leaf_cell 0.0
  set leaf_wire 0.0
  set previous 0.0
  set longest_wire 0.0
  set index 0
  foreach stage $path {
    lassign $stage input output
    set in_time [arrival $input]
    set out_time [arrival $output]
    set wire [expr {$in_time - $previous}]
    set cell [expr {$out_time - $in_time}]
    if {$index == 0} {
      set port $wire
      set wire 0.0
    }
    set longest_wire [expr {max($longest_wire, $wire)}]
    if {$index < $trunk_end} {
      set trunk_wire [expr {$trunk_wire + $wire}]
      set trunk_cell [expr {$trunk_cell + $cell}]
    } elseif {$index == $trunk_end && [llength $gates] == 0} {
      set trunk_wire [expr {$trunk_wire + $wire}]
      set branch [expr {$branch + $cell}]
    } elseif {$index == $leaf_index} {
      set branch [expr {$branch + $wire}]
      set leaf_cell [expr {$leaf_cell + $cell}]
    } elseif {[lsearch -exact $gates $index] >= 0} {
      if {$index == $trunk_end} {
        set trunk_wire [expr {$trunk_wire + $wire}]
      } else {
        set branch [expr {$branch + $wire}]
      }
      set gate [expr {$gate + $cell}]
    } else {
      set branch [expr {$branch + $wire + $cell}]
    }
    set previous $out_time
    incr index
  }
  set leaf_wire [expr {$time - $previous}]
  set longest_wire [expr {max($longest_wire, $leaf_wire)}]
  set total [expr {$port + $trunk_wire + $trunk_cell + $gate + $branch + $leaf_cell + $leaf_wire}]
  if {abs($total - $time) > 0.01} {
    fail "components of [$pin getName] add to $total, not $time"
  }

  set gate_name [expr {[llength $gates] > 0 ? [lindex $path [lindex $gates end] 2] : "ungated"}]
  set names [lmap stage $path {lindex $stage 2}]
  set leaf_net [$pin getNet]
  set clkloads 0
  foreach other [$leaf_net getITerms] {
    if {[regexp {(^|/)clkload} [[$other getInst] getName]]} {
      incr clkloads
    }
  }
  lappend rows [dict create pin $pin name [$pin getName] time $time gate $gate_name \
    depth [llength $path] gates [llength $gates] port $port trunk_wire $trunk_wire trunk_cell $trunk_cell \
    gate_delay $gate branch $branch leaf_cell $leaf_cell leaf_wire $leaf_wire \
    longest_wire $longest_wire leaf_loads [load_count $leaf_net] clkloads $clkloads \
    split [llength [lsearch -all -regexp $names {(^|/)clock_split_buffer}]] \
    moved [llength [lsearch -all -regexp $names {(^|/)port_clock_buffer}]] \
    delay [llength [lsearch -all -regexp $names {(^|/)delaybuf}]] path $path]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc column {rows key} {
  lmap row $rows {dict get $row $key}
}

# --------------------------------------------------------------------
# Insertion and its parts
# --------------------------------------------------------------------

set times [column $rows time]
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
puts ""
puts [format "registers %d  mean %.1f ps  min %.1f ps  max %.1f ps  skew (max - min) %.1f ps" \
  [llength $times] [mean $times] $low $high [expr {$high - $low}]]

puts ""
puts "Mean register insertion by part, ps"
puts [format "%-10s %8s %8s %8s %8s %8s %8s %8s %8s %8s" set registers port "trunk w" "trunk b" gate branch "leaf b" "leaf w" total]
foreach {label filter} {all * gated gated ungated ungated} {
  set subset {}
  foreach row $rows {
    set is_gated [expr {[dict get $row gate] ne "ungated"}]
    if {$filter eq "*" || ($filter eq "gated" && $is_gated) || ($filter eq "ungated" && !$is_gated)} {
      lappend subset $row
    }
  }
  if {[llength $subset] == 0} {
    continue
  }
  set parts [lmap key {port trunk_wire trunk_cell gate_delay branch leaf_cell leaf_wire} {mean [column $subset $key]}]
  puts [format "%-10s %8d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $label [llength $subset] {*}$parts \
    [mean [column $subset time]]]
}

# --------------------------------------------------------------------
# Skew inside gate domains
# --------------------------------------------------------------------

set domains [dict create]
foreach row $rows {
  dict lappend domains [dict get $row gate] [dict get $row time]
}
set summary {}
dict for {gate values} $domains {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend summary [list $gate [llength $values] [mean $values] [expr {$high - $low}] $low $high]
}
set domain_means [lmap item $summary {lindex $item 2}]
set domain_skews [lmap item $summary {lindex $item 3}]
puts ""
puts [format "gate domains %d  domain means from %.1f to %.1f ps (spread %.1f ps)  median domain skew %.1f ps" \
  [llength $summary] [tcl::mathfunc::min {*}$domain_means] [tcl::mathfunc::max {*}$domain_means] \
  [expr {[tcl::mathfunc::max {*}$domain_means] - [tcl::mathfunc::min {*}$domain_means]}] \
  [lindex [lsort -real $domain_skews] [expr {[llength $domain_skews] / 2}]]]
set weighted 0.0
foreach item $summary {
  set weighted [expr {$weighted + [lindex $item 1] * [lindex $item 3]}]
}
puts [format "register-weighted mean domain skew %.1f ps" [expr {$weighted / [llength $rows]}]]
puts "Ten domains of widest skew"
puts [format "%-64s %6s %9s %9s %9s %9s" gate registers "mean" "skew" "min" "max"]
foreach item [lrange [lsort -real -decreasing -index 3 $summary] 0 9] {
  puts [format "%-64s %6d %9.1f %9.1f %9.1f %9.1f" {*}$item]
}
set ungated [lsearch -inline -index 0 $summary ungated]
if {$ungated ne ""} {
  puts [format "%-64s %6d %9.1f %9.1f %9.1f %9.1f" {*}$ungated]
}
set file [open $work/clock_domains_$corner.txt w]
foreach item [lsort -real -index 2 $summary] {
  puts $file [join $item "\t"]
}
close $file

# --------------------------------------------------------------------
# Earliest and latest sinks
# --------------------------------------------------------------------

set ranked [lsort -real -index 1 [lmap row $rows {list $row [dict get $row time]}]]
proc describe {row} {
  format "%-70s %7.1f ps  %-40s depth %2d gates %d  longest wire %5.1f ps  leaf loads %3d  clkload %d  split %d  moved %d  delaybuf %d" \
    [dict get $row name] [dict get $row time] [dict get $row gate] [dict get $row depth] [dict get $row gates] \
    [dict get $row longest_wire] [dict get $row leaf_loads] [dict get $row clkloads] [dict get $row split] \
    [dict get $row moved] [dict get $row delay]
}
puts ""
puts "Five earliest registers"
foreach item [lrange $ranked 0 4] {
  puts [describe [lindex $item 0]]
}
puts "Five latest registers"
foreach item [lrange $ranked end-4 end] {
  puts [describe [lindex $item 0]]
}

foreach {label item} [list earliest [lindex $ranked 0] latest [lindex $ranked end]] {
  set row [lindex $item 0]
  puts ""
  puts "Clock path of the $label register, [dict get $row name]"
  puts [format "%-72s %9s %9s %7s" pin "arrival" "slew" fanout]
  foreach stage [dict get $row path] {
    lassign $stage input output
    puts [format "%-72s %9.1f %9.1f %7s" [$input getName] [arrival $input] [slew $input] ""]
    puts [format "%-72s %9.1f %9.1f %7d" [$output getName] [arrival $output] [slew $output] \
      [load_count [$output getNet]]]
  }
  set pin [dict get $row pin]
  puts [format "%-72s %9.1f %9.1f %7s" [$pin getName] [arrival $pin] [slew $pin] ""]
}

# Arrival against path attributes
puts ""
puts "Mean arrival by attribute"
foreach {label test} {
  "gated"                       {[dict get $row gate] ne "ungated"}
  "ungated"                     {[dict get $row gate] eq "ungated"}
  "two gates"                   {[dict get $row gates] >= 2}
  "split buffer on path"        {[dict get $row split] > 0}
  "port clock buffer on path"   {[dict get $row moved] > 0}
  "delaybuf on path"            {[dict get $row delay] > 0}
  "clkload on leaf"             {[dict get $row clkloads] > 0}
  "longest wire over 20 ps"     {[dict get $row longest_wire] > 20.0}
  "leaf over 24 loads"          {[dict get $row leaf_loads] > 24}
} {
  set values {}
  foreach row $rows {
    if $test {
      lappend values [dict get $row time]
    }
  }
  if {[llength $values] == 0} {
    puts [format "  %-30s %6d" $label 0]
  } else {
    puts [format "  %-30s %6d %9.1f ps" $label [llength $values] [mean $values]]
  }
}
set depths [dict create]
foreach row $rows {
  dict lappend depths [dict get $row depth] [dict get $row time]
}
puts "Mean arrival by stage count"
foreach depth [lsort -integer [dict keys $depths]] {
  puts [format "  %2d stages %6d %9.1f ps" $depth [llength [dict get $depths $depth]] [mean [dict get $depths $depth]]]
}

# --------------------------------------------------------------------
# Clock-tree cells
# --------------------------------------------------------------------

set kinds [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set kind ""
  # The builder places some tree cells inside the hierarchy.
  foreach prefix {clkbuf clkload clock_split_buffer sram_clock_buffer port_clock_buffer delaybuf} {
    if {[regexp "(^|/)$prefix" $name]} {
      set kind $prefix
    }
  }
  if {[regexp {^(ICGx[0-9p]+)_} $master_name -> size]} {
    set kind $size
  }
  if {$kind eq ""} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set kinds $kind count [expr {[dict exists $kinds $kind count] ? [dict get $kinds $kind count] + 1 : 1}]
  dict set kinds $kind area [expr {[dict exists $kinds $kind area] ? [dict get $kinds $kind area] + $area : $area}]
  dict set kinds $kind masters $master_name 1
}
if {[dict size $kinds] == 0} {
  fail "no clock-tree cells found"
}
puts ""
puts "Clock-tree cells by kind"
puts [format "%-20s %6s %10s  %s" kind cells "area um2" masters]
dict for {kind entry} $kinds {
  puts [format "%-20s %6d %10.2f  %s" $kind [dict get $entry count] [dict get $entry area] \
    [join [lsort [dict keys [dict get $entry masters]]] " "]]
}

# --------------------------------------------------------------------
# Pin load on the register tree
# --------------------------------------------------------------------

# Pin capacitance only, from the Liberty of this corner. Wire load is in
# the parasitics and is not split by sink.
set nets [dict create]
foreach row $rows {
  foreach stage [dict get $row path] {
    set net [[lindex $stage 1] getNet]
    dict set nets [$net getName] $net
  }
}
set capacitance [dict create]
set loads [dict create]
set pin_caps [dict create]
dict for {name net} $nets {
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set key $master/[[$pin getMTerm] getName]
    if {![dict exists $pin_caps $key]} {
      set lib_pins [get_lib_pins -quiet */$key]
      if {[llength $lib_pins] == 0} {
        fail "no Liberty pin $key"
      }
      dict set pin_caps $key [get_property [lindex $lib_pins 0] capacitance]
    }
    set cap [dict get $pin_caps $key]
    if {![string is double -strict $cap]} {
      fail "no capacitance for $key"
    }
    set kind other
    if {[regexp {(^|/)clkload} [$inst getName]]} {
      set kind clkload
    } elseif {[string match ICG* $master]} {
      set kind "gate CLK"
    } elseif {[[$inst getMaster] isBlock]} {
      set kind "SRAM clk"
    } elseif {[[$inst getMaster] isSequential]} {
      set kind "register CLK"
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set kind "tree buffer"
    }
    dict set capacitance $kind [expr {([dict exists $capacitance $kind] ? [dict get $capacitance $kind] : 0.0) + $cap}]
    dict incr loads $kind
  }
}
set total [tcl::mathop::+ {*}[dict values $capacitance]]
if {$total <= 0} {
  fail "no pin load found on the register tree"
}
puts ""
puts "Pin load on the register tree of clk, [dict size $nets] nets"
puts [format "%-14s %6s %10s %8s" sink pins "cap fF" share]
dict for {kind cap} $capacitance {
  puts [format "%-14s %6d %10.1f %7.1f%%" $kind [dict get $loads $kind] $cap [expr {100.0 * $cap / $total}]]
}

# ====================================================================
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ====================================================================

# FEQ_STAGE=floorplan checks the outline on the floorplan database, and
# FEQ_STAGE=placed the rest on a placed or routed one. FEQ_ODB names the
# database and FEQ_FLOW_CONFIG the flow settings.

set faults  {}
set figures [dict create]
proc fault {key text} {
  global faults
  lappend faults [list $key $text]
}

# One result line for each key of the stage, which the summary of make
# signoff reads. The figure is the count of faults unless one is given.
proc finish {keys} {
  global faults figures
  foreach key $keys {
    set count [llength [lsearch -all -index 0 -exact $faults $key]]
    set figure $count
    set limit 0
    if {[dict exists $figures $key]} {
      lassign [dict get $figures $key] figure limit
    }
    puts [string trimright [format "result  %-16s %-10s %-10s %-5s" $key $figure $limit [expr {$count ? "fail" : "pass"}]]]
  }
  if {[llength $faults] > 0} {
    puts "FLOORPLAN CHECK FAIL"
    foreach item $faults {
      puts [format "  %-16s %s" {*}$item]
    }
    exit 1
  }
  puts "FLOORPLAN CHECK PASS"
  exit 0
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# --------------------------------------------------------------------
# Outline and starting utilization, on the floorplan
# --------------------------------------------------------------------

foreach name {FEQ_ODB FEQ_FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fault input "$name names no file ('[expr {[info exists ::env($name)] ? $::env($name) : ""}]')"
  }
}
if {![info exists ::env(FEQ_STAGE)] || $::env(FEQ_STAGE) ni {floorplan placed}} {
  fault input "FEQ_STAGE is not floorplan or placed"
}
if {[llength $faults] > 0} {
  finish {}
}
read_db $::env(FEQ_ODB)
set block [ord::get_db_block]
if {$::env(FEQ_STAGE) eq "floorplan"} {
set core  [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.25) > 0.01} {
  fault utilization [format "core aspect %.3f, not 1.25" $aspect]
}

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
dict set figures utilization [list [format %.1f%% $utilization] 52+-0.5%]
if {abs($utilization - 52.0) > 0.5} {
  fault utilization [format "starting utilization %.1f%%, not 52%% within 0.5 points" $utilization]
}
puts [format "core %.3f x %.3f um, aspect %.3f, starting utilization %.1f%%" \
  $core_width $core_height $aspect $utilization]
} else {

# --------------------------------------------------------------------
# Placed design
# --------------------------------------------------------------------

set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Corner keep-out
set keepout [expr {round(18.0 * $dbu)}]
set kx0 [expr {[$die xMax] - $keepout}]
set ky0 [expr {[$die yMax] - $keepout}]
set kx1 [$die xMax]
set ky1 [$die yMax]

foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    fault keepout "cell [$inst getName] lies in the keep-out"
  }
}

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 &&
      [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    set blocked 1
  }
}
if {!$blocked} {
  fault keepout "no hard placement blockage covers the keep-out"
}

foreach layer {M1 M2 M3 M4} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 &&
        [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set covered 1
    }
  }
  if {!$covered} {
    fault keepout "no $layer routing obstruction covers the keep-out"
  }
}

# Supply and signal wires below M5 in the keep-out
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > 4} {
        continue
      }
      if {[overlaps $shape $kx0 $ky0 $kx1 $ky1]} {
        fault keepout "[$net getName] has a [$layer getName] shape in the keep-out"
        break
      }
    }
  }
}

# Pin sides
set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side none
  }
  switch -glob -- $name {
    fft_*   { set wanted west }
    tbl_*   { set wanted north }
    llr_*   { set wanted east }
    default { set wanted south }
  }
  if {$side ne $wanted} {
    fault pin_sides "port $name is on the $side edge, not $wanted"
  }
  if {$side eq "east" && [$box yMax] > $ky0} {
    fault pin_sides "port $name lies beside the keep-out"
  }
}

# Macro row order, orientation and edges
set macros [dict create]
foreach inst [$block getInsts] {
  if {[regexp {(tbl|sbuf)_ram([0-3])/u_ram$} [$inst getName] -> kind index]} {
    dict set macros [expr {$kind eq "tbl" ? "T" : "S"}]$index $inst
  }
}
if {[dict size $macros] != 8} {
  fault macros "found SRAMs [lsort [dict keys $macros]], not T0-T3 and S0-S3"
} else {
  # The SRAM pins are on its west edge in R0, so MY faces them east.
  set previous -1
  foreach {name orient edge} {T0 MY north T2 R0 north T1 MY north T3 R0 north
                               S0 R0 south S1 MY south S2 R0 south S3 MY south} {
    set inst [dict get $macros $name]
    set box  [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      fault macros "$name is [$inst getOrient], not $orient"
    }
    # Flush means closer than one row to the edge, since the macros sit on
    # the M4 track grid in y.
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    if {$edge eq "north" && ([$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= $row_height)} {
      fault macros "$name is not flush with the north core edge"
    }
    if {$edge eq "south" && ([$box yMin] < [$core yMin] || [$box yMin] - [$core yMin] >= $row_height)} {
      fault macros "$name is not flush with the south core edge"
    }
    if {$name in {T0 S0}} {
      set previous -1
    }
    if {[$box xMin] <= $previous} {
      fault macros "$name is out of row order"
    }
    set previous [$box xMin]
  }
  foreach {west east} {T0 T2 T1 T3} {
    set gap [um [expr {[[[dict get $macros $east] getBBox] xMin] - [[[dict get $macros $west] getBBox] xMax]}]]
    if {$gap < 12.0} {
      fault macros [format "channel %s-%s is %.2f um, under 12" $west $east $gap]
    }
  }
  # Back to back means apart by less than one site, which the site grid
  # leaves between macros whose width is not a multiple of it.
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach {west east} {T2 T1 S0 S1 S2 S3} {
    set gap [expr {[[[dict get $macros $east] getBBox] xMin] - [[[dict get $macros $west] getBBox] xMax]}]
    if {$gap < 0 || $gap >= $site} {
      fault macros "$west and $east do not stand back to back"
    }
  }
}

# --------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------

# Each chain is followed from scan_in through the flops' SI pins to
# scan_out. Every flop must be on exactly one chain of its own clock.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input "NULL"
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set input $term
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The next stage of a chain is searched from a net through buffers, which
# the port and repair steps insert. It is the flop whose SI the net
# reaches, or END at the chain's scan_out port.
proc next_stage {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set later {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return END
        }
      }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        if {[[$term getMTerm] getName] eq "SI"} {
          return [$term getInst]
        }
        if {[regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
          lappend later [[[$term getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $later
  }
  return NULL
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend flops $inst
  }
}
set on_chain [dict create]
set chains 0
set domains [dict create clk 0 pclk 0]
for {set chain 0} {$chain < 9} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fault scan_chains "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set clock ""
  set ended 0
  while {$net ne "NULL" && $length <= [llength $flops]} {
    set next [next_stage $net "scan_out\[$chain\]"]
    if {$next eq "END"} {
      set ended 1
      break
    }
    if {$next eq "NULL"} {
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      fault scan_chains "flop [$next getName] is on two chains"
      break
    }
    dict set on_chain [$next getName] $chain
    set root [clock_root [$next findITerm CLK]]
    if {$clock eq ""} {
      set clock $root
    } elseif {$root ne $clock} {
      fault scan_chains "chain $chain mixes clocks $clock and $root"
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    fault scan_chains "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[dict exists $domains $clock]} {
    dict incr domains $clock
  }
  puts [format "chain %d  clock %-5s flops %5d" $chain $clock $length]
}
if {[dict get $domains clk] != 8 || [dict get $domains pclk] != 1} {
  fault scan_chains "chains by clock: $domains, not 8 on clk and 1 on pclk"
}
set unchained [expr {[llength $flops] - [dict size $on_chain]}]
if {$unchained != 0} {
  fault scan_chains "$unchained flops are on no chain"
}

# --------------------------------------------------------------------
# Flow settings
# --------------------------------------------------------------------

set config [read [open $::env(FEQ_FLOW_CONFIG)]]
foreach {key wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp -line "^export\\s+$key\\s*\\??=\\s*(\\S+)" $config -> value] || $value ne $wanted} {
    fault routing_layers "flow setting $key is not $wanted"
  }
}

}

if {$::env(FEQ_STAGE) eq "floorplan"} {
  finish utilization
}
finish {keepout pin_sides macros scan_chains routing_layers}

# ====================================================================
# check_cells.tcl   Vt mix, clock gating, utilization and keep-out
# ====================================================================

# FEQ_ODB names the database, normally the routed one.

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {x0 y0 x1 y1 kx0 ky0 kx1 ky1} {
  return [expr {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0}]
}

if {![info exists ::env(FEQ_ODB)] || ![file exists $::env(FEQ_ODB)]} {
  puts "CELL CHECK FAIL"
  puts "  no database at '[expr {[info exists ::env(FEQ_ODB)] ? $::env(FEQ_ODB) : ""}]'"
  exit 1
}
read_db $::env(FEQ_ODB)
set block [ord::get_db_block]

# --------------------------------------------------------------------
# Standard cells
# --------------------------------------------------------------------

# Taps, end caps, fill and decaps are left out, and so are the macros.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} ||
      [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lappend cells $inst
}
if {[llength $cells] == 0} {
  fault "the database holds no standard cells"
}

# --------------------------------------------------------------------
# SLVT share
# --------------------------------------------------------------------

set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 0.0}]
puts [format "standard cells   %6d" [llength $cells]]
puts [format "SLVT cells       %6d  %5.1f%%  (limit 35%%)" $slvt $slvt_share]
if {$slvt_share > 35.0} {
  fault [format "SLVT share %.1f%% is over 35%%" $slvt_share]
}

# --------------------------------------------------------------------
# Flops behind clock gates
# --------------------------------------------------------------------

# A clock pin is followed back through the buffers and inverters of the
# tree. It is gated when the trace ends on the GCLK of an ICG.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return open
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] ? "port" : "open"}]
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]] && [[$driver getMTerm] getName] eq "GCLK"} {
      return gate
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      return "[$master getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return open
}

set flops 0
set gated 0
set ungated {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  incr flops
  set clock [$inst findITerm CLK]
  set source [expr {$clock eq "NULL" ? "open" : [clock_source $clock]}]
  if {$source eq "gate"} {
    incr gated
  } else {
    lappend ungated "[$inst getName] ($source)"
  }
  if {$source eq "open"} {
    fault "flop [$inst getName] is clocked from $source"
  }
}
set gated_share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
puts [format "flops            %6d" $flops]
puts [format "behind gates     %6d  %5.1f%%  (limit 90%%)" $gated $gated_share]
foreach name [lrange $ungated 0 9] {
  puts "  ungated $name"
}
if {$gated_share < 90.0} {
  fault [format "%.1f%% of flops are behind clock gates, under 90%%" $gated_share]
}

# --------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------

# Counted as at the floorplan, macros included, so that the two figures
# compare.
set core [$block getCoreArea]
set area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "core area        %10.1f um2" $core_area]
puts [format "cell area        %10.1f um2" $area]
puts [format "macro area       %10.1f um2" $macro_area]
puts [format "utilization      %10.1f%%" [expr {100.0 * ($area + $macro_area) / $core_area}]]

# --------------------------------------------------------------------
# Corner keep-out
# --------------------------------------------------------------------

set tech [ord::get_db_tech]
set die  [$block getDieArea]
set keepout [expr {round(18.0 * [$block getDbUnitsPerMicron])}]
set kx0 [expr {[$die xMax] - $keepout}]
set ky0 [expr {[$die yMax] - $keepout}]
set kx1 [$die xMax]
set ky1 [$die yMax]

set keepout_faults 0
proc keepout_fault {text} {
  global keepout_faults
  incr keepout_faults
  if {$keepout_faults <= 20} {
    fault $text
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kx0 $ky0 $kx1 $ky1]} {
    keepout_fault "cell [$inst getName] lies in the keep-out"
  }
}

# A via counts by its lower layer, because its enclosure there is metal
# on that layer.
proc low_level {layer via} {
  if {$via ne "NULL"} {
    set layer [$via getBottomLayer]
  }
  if {$layer eq "NULL"} {
    return 0
  }
  return [$layer getRoutingLevel]
}

set shapes 0
set itr   [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $piece]} {
        incr shapes
        set shape [$piece cget -shape]
        set via "NULL"
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
        }
        set level [low_level [$piece cget -layer] $via]
        if {$level >= 1 && $level <= 4 &&
            [overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $kx0 $ky0 $kx1 $ky1]} {
          keepout_fault "[$net getName] has a [[$piece cget -layer] getName] wire shape in the keep-out"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      set via "NULL"
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
      }
      set level [low_level [$box getTechLayer] $via]
      if {$level >= 1 && $level <= 4 &&
          [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kx0 $ky0 $kx1 $ky1]} {
        keepout_fault "[$net getName] has a special wire shape on level $level in the keep-out"
      }
    }
  }
}

foreach fill [$block getFills] {
  incr shapes
  set box [$fill getRect]
  set level [[$fill getTechLayer] getRoutingLevel]
  if {$level >= 1 && $level <= 4 &&
      [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kx0 $ky0 $kx1 $ky1]} {
    keepout_fault "a [[$fill getTechLayer] getName] fill shape lies in the keep-out"
  }
}
puts [format "keep-out         %.2f %.2f to %.2f %.2f um, %d shapes searched, %d inside" \
  [um $kx0] [um $ky0] [um $kx1] [um $ky1] $shapes $keepout_faults]
if {$keepout_faults > 20} {
  fault "[expr {$keepout_faults - 20}] more cells or shapes lie in the keep-out"
}

if {[llength $faults] > 0} {
  puts "CELL CHECK FAIL"
  foreach text $faults {
    puts "  $text"
  }
  exit 1
}
puts "CELL CHECK PASS"

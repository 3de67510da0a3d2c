# ====================================================================
# check_cells.tcl   Vt mix, clock gating, utilization and keep-out
# ====================================================================

# FEQ_ODB names the database, normally the routed one, FEQ_FLOORPLAN_ODB
# the floorplan database of the same run and FEQ_FLOW_CONFIG the flow
# settings.

set faults  {}
set results {}
proc fault {key text} {
  global faults
  lappend faults [list $key $text]
}

# Every figure is printed as a result line, which the summary of make
# signoff reads. A figure fails when a fault of its key was seen.
proc result {key figure limit note} {
  global results
  lappend results [list $key $figure $limit $note]
}

proc finish {} {
  global faults results
  set failed [lsort -unique [lmap item $faults {lindex $item 0}]]
  foreach item $results {
    lassign $item key figure limit note
    set verdict [expr {$limit eq "none" ? "info" : $key in $failed ? "fail" : "pass"}]
    puts [format "result  %-18s %-10s %-10s %-5s %s" $key $figure $limit $verdict $note]
  }
  if {[llength $faults] > 0} {
    puts "CELL CHECK FAIL"
    foreach item $faults {
      puts [format "  %-18s %s" {*}$item]
    }
    exit 1
  }
  puts "CELL CHECK PASS"
  exit 0
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {x0 y0 x1 y1 kx0 ky0 kx1 ky1} {
  return [expr {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0}]
}

foreach name {FEQ_ODB FEQ_FLOORPLAN_ODB FEQ_FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
    fault input "$name names no file ('$path')"
  }
}
if {[llength $faults] > 0} {
  finish
}
read_db $::env(FEQ_ODB)
set block [ord::get_db_block]

# --------------------------------------------------------------------
# Standard cells
# --------------------------------------------------------------------

# Taps, end caps, fill and decaps are left out, and so are the macros.
proc standard_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc macros_of {block} {
  return [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
}

set cells [standard_cells $block]
if {[llength $cells] == 0} {
  fault slvt_share "the database holds no standard cells"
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
result slvt_share [format %.1f%% $slvt_share] <=35% "$slvt of [llength $cells] cells"
if {$slvt_share > 35.0} {
  fault slvt_share [format "SLVT share %.1f%% is over 35%%" $slvt_share]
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
    fault gated_flops "flop [$inst getName] is clocked from $source"
  }
}
set gated_share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
puts [format "flops            %6d" $flops]
puts [format "behind gates     %6d  %5.1f%%  (limit 90%%)" $gated $gated_share]
foreach name [lrange $ungated 0 9] {
  puts "  ungated $name"
}
result gated_flops [format %.1f%% $gated_share] >=90% "$gated of $flops flops"
if {$gated_share < 90.0} {
  fault gated_flops [format "%.1f%% of flops are behind clock gates, under 90%%" $gated_share]
}

# --------------------------------------------------------------------
# Utilization and outline
# --------------------------------------------------------------------

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set cell_area   [area_of $cells]
set macro_area  [area_of [macros_of $block]]
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core             %10.3f x %.3f um" $core_width $core_height]
puts [format "cell area        %10.1f um2" $cell_area]
puts [format "macro area       %10.1f um2" $macro_area]
puts [format "placed           %10.1f%%" $placed_utilization]
result placed_utilization [format %.1f%% $placed_utilization] none \
  "cells with buffers, and macros, over the core; no fill, decap or taps"

# Outline of the floorplan database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FEQ_FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]

proc box_text {box} {
  return [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach {name box floorplan_box} [list core $core [$floorplan getCoreArea] die $die [$floorplan getDieArea]] {
  if {[box_text $box] ne [box_text $floorplan_box]} {
    fault utilization "$name [box_text $box] um differs from the floorplan's [box_text $floorplan_box] um"
  }
}

# Outline of the flow settings, read from the config and the floorplan
# hook wherever they hold numbers. A frozen core may differ from the
# database by less than a site, since the floorplan snaps it to the grid.
set config_text [read [open $::env(FEQ_FLOW_CONFIG)]]
set hook [file join [file dirname $::env(FEQ_FLOW_CONFIG)] floorplan.tcl]
set hook_text [expr {[file exists $hook] ? [read [open $hook]] : ""}]

# As in make, the last plain assignment wins, and a ?= only counts when
# there is none.
proc setting {name count} {
  global config_text hook_text
  set value ""
  set default ""
  foreach {line operator text} [regexp -all -inline -line \
      "^\\s*export\\s+$name\\s*(\\?=|:?=)\\s*(.*\\S)\\s*$" $config_text] {
    if {$operator eq "?="} {
      if {$default eq ""} {
        set default $text
      }
    } else {
      set value $text
    }
  }
  if {$value eq ""} {
    set value $default
  }
  if {$value eq ""} {
    regexp -line "^\\s*set\\s+(?:::env\\()?$name\\)?\\s+\\W?(\[-0-9. \]+?)\\W?\\s*$" $hook_text -> value
  }
  if {$value eq ""} {
    return ""
  }
  if {[llength $value] != $count || [lsearch -not -regexp $value {^-?[0-9]+(\.[0-9]*)?$}] >= 0} {
    fault utilization "flow setting $name is '$value', not $count numbers"
    return ""
  }
  return $value
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set outline "derived at the floorplan"

set margin [setting FEQ_CORE_MARGIN 1]
if {$margin ne ""} {
  foreach {edge gap} [list west [um [expr {[$core xMin] - [$die xMin]}]] south [um [expr {[$core yMin] - [$die yMin]}]] \
                           east [um [expr {[$die xMax] - [$core xMax]}]] north [um [expr {[$die yMax] - [$core yMax]}]]] {
    if {abs($gap - $margin) > 0.5 / $dbu} {
      fault utilization [format "%s core margin %.3f um, not FEQ_CORE_MARGIN %s" $edge $gap $margin]
    }
  }
}

set width  [setting FEQ_CORE_WIDTH 1]
set height [setting FEQ_CORE_HEIGHT 1]
if {$width ne "" || $height ne ""} {
  set outline "frozen at $width x $height um"
  if {$width eq "" || abs($core_width - $width) >= $site_width ||
      $height eq "" || abs($core_height - $height) >= $row_height} {
    fault utilization [format "core %.3f x %.3f um, not FEQ_CORE_WIDTH x FEQ_CORE_HEIGHT %s x %s" \
      $core_width $core_height $width $height]
  }
}
foreach {name box} [list CORE_AREA $core DIE_AREA $die] {
  set frozen [setting $name 4]
  if {$frozen eq ""} {
    continue
  }
  set outline "frozen by $name"
  foreach actual [split [box_text $box]] wanted $frozen step [list $site_width $row_height $site_width $row_height] {
    if {abs($actual - $wanted) >= $step} {
      fault utilization "[string tolower [lindex [split $name _] 0]] [box_text $box] um, not $name $frozen"
      break
    }
  }
}

set aspect [expr {$core_width / $core_height}]
puts [format "outline          %10.3f aspect, %s" $aspect $outline]
if {abs($aspect - 1.25) > 0.01} {
  fault utilization [format "core aspect %.3f, not 1.25" $aspect]
}

# Starting utilization. The netlist is the floorplan's, after the scan
# flops are swapped in, because the hook sizes the core from that one.
set start_area [expr {[area_of [standard_cells $floorplan]] + [area_of [macros_of $floorplan]]}]
set start_utilization [expr {100.0 * $start_area / $core_area}]
puts [format "starting         %10.1f%%  (limit 52%% within 0.5)" $start_utilization]
result utilization [format %.1f%% $start_utilization] 52+-0.5% \
  [format "floorplan netlist on %.3f x %.3f um, %s" $core_width $core_height $outline]
if {abs($start_utilization - 52.0) > 0.5} {
  fault utilization [format "starting utilization %.1f%% is not 52%% within 0.5 points" $start_utilization]
}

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
    fault keepout $text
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
result keepout $keepout_faults 0 "cells and M1 to M4 shapes of $shapes searched"
if {$keepout_faults > 20} {
  fault keepout "[expr {$keepout_faults - 20}] more cells or shapes lie in the keep-out"
}

finish

# ====================================================================
# damage_cells.tcl   Deliberate test damage for the cell check
# ====================================================================

# Every RVT cell becomes SLVT, every clock gate is bypassed, one cell, one
# M3 wire and one M2 fill shape are put in the corner keep-out, the core
# loses 10 um on its east side, and a copy of the flow settings freezes a
# core of another size, so check_cells.tcl must fail on each rule.
read_db $::env(FEQ_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Vt mix
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_R$} $name _SL slvt_name]} {
    set slvt [$db findMaster $slvt_name]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
    }
  }
}

# Clock gates
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    foreach term [$gated getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $clock
      }
    }
  }
}

# Keep-out
set die [$block getDieArea]
set x [expr {[$die xMax] - 4000}]
set y [expr {[$die yMax] - 4000}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation $x $y
    break
  }
}

set net [odb::dbNet_create $block damage_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [expr {$x - 2000}] [expr {$y - 2000}]
$encoder addPoint [expr {$x - 2000}] [expr {$y + 2000}]
$encoder end

odb::dbFill_create $block 0 0 [$tech findLayer M2] [expr {$x + 500}] [expr {$y + 500}] [expr {$x + 1500}] [expr {$y + 1500}]

# Outline
set core [$block getCoreArea]
$block setCoreArea [odb::Rect core_box [$core xMin] [$core yMin] \
  [expr {[$core xMax] - 10 * [$block getDbUnitsPerMicron]}] [$core yMax]]

set config [open $::env(FEQ_DAMAGED_CONFIG) w]
puts -nonewline $config [read [open $::env(FEQ_FLOW_CONFIG)]]
puts $config "export FEQ_CORE_WIDTH  = 150.000"
puts $config "export FEQ_CORE_HEIGHT = 120.000"
close $config

write_db $::env(FEQ_DAMAGED_ODB)

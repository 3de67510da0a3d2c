# ====================================================================
# damage_cells.tcl   Deliberate test damage for the cell check
# ====================================================================

# Every RVT cell becomes SLVT, every clock gate is bypassed, and one cell,
# one M3 wire and one M2 fill shape are put in the corner keep-out, so
# check_cells.tcl must fail on each rule.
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

write_db $::env(FEQ_DAMAGED_ODB)

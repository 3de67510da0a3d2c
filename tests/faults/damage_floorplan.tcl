# ====================================================================
# damage_floorplan.tcl   Bad placed database for the floorplan check
# ====================================================================

# Deliberate test damage: T0 is turned back to R0 and one standard cell is
# moved into the corner keep-out, so check_floorplan.tcl must fail.
read_db $::env(FEQ_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match *tbl_ram0/u_ram [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$die xMax] - 4000}] [expr {[$die yMax] - 4000}]
    break
  }
}

write_db $::env(FEQ_DAMAGED_ODB)

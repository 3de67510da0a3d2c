# ====================================================================
# damage_keepout.tcl   Routed database with a wire in the keep-out
# ====================================================================

# Deliberate test damage: a VSS stripe on M3 is drawn across the middle of
# the keep-out, so check_views.py must fail on the database.
read_db $::env(FEQ_ODB)
set block [ord::get_db_block]

set blockage {}
foreach candidate [$block getBlockages] {
  if {![$candidate isSoft]} {
    set blockage [$candidate getBBox]
  }
}
if {$blockage eq ""} {
  error "damage_keepout: no hard placement blockage"
}
set x [expr {([$blockage xMin] + [$blockage xMax]) / 2}]
set y [expr {([$blockage yMin] + [$blockage yMax]) / 2}]

set net [$block findNet VSS]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M3] [expr {$x - 2000}] [expr {$y - 36}] \
  [expr {$x + 2000}] [expr {$y + 36}] STRIPE

write_db $::env(FEQ_DAMAGED_ODB)

# ====================================================================
# damage_clocks.tcl   Deliberate test damage to one register clock
# ====================================================================

# The clock pin of one flop is left open, so clock_report.tcl must fail
# on a register that no clock reaches.
read_db $::env(FEQ_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    puts "open CLK of [$inst getName]"
    [$inst findITerm CLK] disconnect
    break
  }
}

write_db $::env(FEQ_DAMAGED_ODB)

# ====================================================================
# damage_xprop.tcl   Deliberate test damage to the pready register
# ====================================================================

# The D pin of the register behind pready is left open, so the four-state
# simulation must see pready unknown after reset.
read_db $::env(FEQ_ODB)
set block [ord::get_db_block]

set net [[$block findBTerm pready] getNet]
set register "NULL"
for {set depth 0} {$depth < 8 && $register eq "NULL"} {incr depth} {
  set driver "NULL"
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "pready has no driving register"
  }
  if {[[$driver getMaster] isSequential]} {
    set register $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
puts "open D of [$register getName]"
[$register findITerm D] disconnect

write_db $::env(FEQ_DAMAGED_ODB)

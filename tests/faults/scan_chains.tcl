# ====================================================================
# scan_chains.tcl   Database and chain members for the scan faults
# ====================================================================

read_db $::env(FEQ_ODB)
set block [ord::get_db_block]

set members [dict create]
set chain -1
foreach line [split [read [open $::env(FEQ_SCAN_CHAINS)]] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend members $chain [$block findInst $name]
  }
}

proc si_pin {members chain position} {
  set inst [lindex [dict get $members $chain] $position]
  if {$inst eq "" || $inst eq "NULL"} {
    error "chain $chain has no flop $position"
  }
  return [$inst findITerm SI]
}

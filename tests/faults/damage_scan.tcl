# ====================================================================
# damage_scan.tcl   Deliberate test damage to three scan chains
# ====================================================================

# Flop 500 of chain 3 is bypassed, and the SI pins of flop 200 of chain 0
# and flop 600 of chain 1 are swapped. The scan shift simulation must
# then fail on chains 0, 1 and 3.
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

# Bypass
set bypassed [si_pin $members 3 500]
set following [si_pin $members 3 501]
set net [$bypassed getNet]
$following disconnect
$following connect $net

# Swap
set first [si_pin $members 0 200]
set second [si_pin $members 1 600]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

write_db $::env(FEQ_DAMAGED_ODB)

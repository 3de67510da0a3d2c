# ====================================================================
# damage_scan.tcl   Deliberate test damage to three scan chains
# ====================================================================

# Flop 500 of chain 3 is bypassed, and the SI pins of flop 200 of chain 0
# and flop 600 of chain 1 are swapped. The scan shift simulation must
# then fail on chains 0, 1 and 3.
source [file join [file dirname [info script]] scan_chains.tcl]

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

# ====================================================================
# damage_scan_order.tcl   Scan chain reordered and shortened
# ====================================================================

# Flops 300 and 700 of chain 5 trade places, which keeps its length and
# inversion, so only the order check must fail on chain 5. Flop 400 of
# chain 6 is bypassed with its SI left open, and both checks must fail on
# chain 6.
source [file join [file dirname [info script]] scan_chains.tcl]

# Scan inputs around both flops
set pins {}
set nets {}
foreach position {300 301 700 701} {
  set pin [si_pin $members 5 $position]
  lappend pins $pin
  lappend nets [$pin getNet]
}
lassign $nets before_first after_first before_second after_second

# Exchange
foreach pin $pins net [list $before_second $after_second $before_first $after_first] {
  $pin disconnect
  $pin connect $net
}

# Bypass
set bypassed [si_pin $members 6 400]
set following [si_pin $members 6 401]
set net [$bypassed getNet]
$bypassed disconnect
$following disconnect
$following connect $net

write_db $::env(FEQ_DAMAGED_ODB)

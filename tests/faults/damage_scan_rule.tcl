# ====================================================================
# damage_scan_rule.tcl   Chain that leaves its leaf and returns
# ====================================================================

# Two flops of chain 2 on different leaves trade places, in the database
# and in a copy of the stitch record. The chain then shifts and matches its
# record, so that only the tree order check must fail, on chain 2.
source [file join [file dirname [info script]] scan_chains.tcl]

proc leaf_of {members position} {
  return [[[lindex [dict get $members 2] $position] findITerm CLK] getNet]
}

# First flop from 100 on inside a run of its leaf, then one of another leaf
set first ""
for {set position 100} {$position < 400} {incr position} {
  set leaf [leaf_of $members $position]
  if {[leaf_of $members [expr {$position - 1}]] eq $leaf && [leaf_of $members [expr {$position + 1}]] eq $leaf} {
    set first $position
    break
  }
}
set second ""
for {set position 600} {$position < 900} {incr position} {
  if {[leaf_of $members $position] ne [leaf_of $members $first]} {
    set second $position
    break
  }
}
if {$first eq "" || $second eq ""} {
  error "chain 2 has no pair of flops to exchange"
}

# Exchange in the database
set pins {}
set nets {}
foreach position [list $first [expr {$first + 1}] $second [expr {$second + 1}]] {
  set pin [si_pin $members 2 $position]
  lappend pins $pin
  lappend nets [$pin getNet]
}
lassign $nets before_first after_first before_second after_second
foreach pin $pins net [list $before_second $after_second $before_first $after_first] {
  $pin disconnect
  $pin connect $net
}
write_db $::env(FEQ_DAMAGED_ODB)

# Exchange in the record
set names [lmap inst [dict get $members 2] {$inst getName}]
set first_name [lindex $names $first]
set second_name [lindex $names $second]
set output [open $::env(FEQ_DAMAGED_CHAINS) w]
set chain -1
foreach line [split [string trimright [read [open $::env(FEQ_SCAN_CHAINS)]] "\n"] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    puts $output $line
    continue
  }
  if {$chain == 2 && $line eq "  $first_name"} {
    set line "  $second_name"
  } elseif {$chain == 2 && $line eq "  $second_name"} {
    set line "  $first_name"
  }
  puts $output $line
}
close $output
puts "chain 2: flops $first ($first_name) and $second ($second_name) exchanged"

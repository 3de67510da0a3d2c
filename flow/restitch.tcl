# ====================================================================
# restitch.tcl   Scan chains restitched along the clock tree
# ====================================================================

# Sourced after the tree is built and the clock fix has moved its leaves,
# ahead of timing repair. The chains of stitch.tcl follow placement bands,
# so that a flop and its chain neighbour could hang below different gates
# and leaves and the Q-to-SI path needed hold buffers for all of the skew
# between them. Here each chain walks the tree depth first, so that it
# takes the flops of one leaf together and enters each gate domain once.

source $::env(FEQ_FLOW)/scan.tcl

set block [ord::get_db_block]

proc clock_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

proc clock_children {net} {
  set children {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[[$pin getMTerm] getName] ne "CLK"} {
        continue
      }
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend children $output
    }
  }
  return $children
}

# First clock gate above a flop, or the port for an ungated one
proc gate_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# --------------------------------------------------------------------
# Flops and centres of each subtree
# --------------------------------------------------------------------

set ::leaf_flops [dict create]
foreach inst [$block getInsts] {
  if {[scan_is_flop $inst]} {
    dict lappend ::leaf_flops [[[$inst findITerm CLK] getNet] getName] $inst
  }
}

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Sum of flop locations and flop count below a net
proc subtree {net} {
  global ::leaf_flops ::subtree_sums
  set name [$net getName]
  if {[info exists subtree_sums($name)]} {
    return $subtree_sums($name)
  }
  set x 0
  set y 0
  set count 0
  if {[dict exists $leaf_flops $name]} {
    foreach inst [dict get $leaf_flops $name] {
      lassign [flop_location $inst] fx fy
      incr x $fx
      incr y $fy
      incr count
    }
  }
  foreach child [clock_children $net] {
    lassign [subtree $child] cx cy ccount
    incr x $cx
    incr y $cy
    incr count $ccount
  }
  set subtree_sums($name) [list $x $y $count]
  return $subtree_sums($name)
}

# --------------------------------------------------------------------
# Depth-first walk
# --------------------------------------------------------------------

# The flops of a net are taken nearest first from the last flop, then each
# subtree whole, nearest centre first.
proc walk {net} {
  global ::leaf_flops ::cursor ::order
  set name [$net getName]
  if {[dict exists $leaf_flops $name]} {
    set left [dict get $leaf_flops $name]
    while {[llength $left] > 0} {
      set best 0
      set best_distance inf
      for {set index 0} {$index < [llength $left]} {incr index} {
        set here [distance $cursor [flop_location [lindex $left $index]]]
        if {$here < $best_distance} {
          set best $index
          set best_distance $here
        }
      }
      set inst [lindex $left $best]
      lappend order $inst
      set cursor [flop_location $inst]
      set left [lreplace $left $best $best]
    }
  }
  set left {}
  foreach child [clock_children $net] {
    lassign [subtree $child] x y count
    if {$count > 0} {
      lappend left [list $child [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $left]} {incr index} {
      set here [distance $cursor [lrange [lindex $left $index] 1 2]]
      if {$here < $best_distance} {
        set best $index
        set best_distance $here
      }
    }
    set child [lindex [lindex $left $best] 0]
    set left [lreplace $left $best $best]
    walk $child
  }
}

proc tree_order {port} {
  global ::cursor ::order
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [lindex [$bterm getBPins] 0]
  set cursor [list [[$box getBBox] xMin] [[$box getBBox] yMin]]
  set order {}
  walk [$bterm getNet]
  return $order
}

# --------------------------------------------------------------------
# Chain ends of the present stitch
# --------------------------------------------------------------------

# Placement buffered the scan ports, so a chain starts on the net that the
# input buffer drives and ends on the output buffer's input pin.
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      if {[[$pin getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
        set next [[[$pin getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  utl::error FLW 970 "scan_in\[$chain\] reaches no scan input"
}

proc chain_tail {chain} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set driver [clock_driver [$bterm getNet]]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    return [$driver findITerm A]
  }
  return $bterm
}

# --------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------

set clk_flops [tree_order clk]
set pclk_flops [tree_order pclk]
foreach {port flops} [list clk $clk_flops pclk $pclk_flops] {
  set expected 0
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst] && [scan_clock_port [$inst findITerm CLK]] eq $port} {
      incr expected
    }
  }
  if {[llength $flops] != $expected || [llength [lsort -unique $flops]] != $expected} {
    utl::error FLW 971 "tree walk of $port found [llength $flops] flops, not $expected"
  }
}

# A chain must not end on a first synchronizer stage, because its QN would
# then drive scan_out directly. Inner cuts move one flop earlier, and the
# last chain of a clock ends on another flop of the same leaf.
set chains {}
set count [llength $clk_flops]
set first 0
for {set chain 0} {$chain < 8} {incr chain} {
  set last [expr {$chain == 7 ? $count - 1 : ($chain + 1) * $count / 8 - 1}]
  while {$chain < 7 && [scan_is_first_stage [lindex $clk_flops $last] clk]} {
    incr last -1
  }
  lappend chains $chain clk [lrange $clk_flops $first $last]
  set first [expr {$last + 1}]
}
lappend chains 8 pclk $pclk_flops

set fixed {}
foreach {chain domain members} $chains {
  set end [expr {[llength $members] - 1}]
  set leaf [[[lindex $members end] findITerm CLK] getNet]
  while {$end > 0 && [scan_is_first_stage [lindex $members $end] $domain]} {
    incr end -1
  }
  if {$end < [llength $members] - 1} {
    if {[[[lindex $members $end] findITerm CLK] getNet] ne $leaf} {
      utl::error FLW 972 "chain $chain ends on first stages with no other flop of their leaf"
    }
    set tail [lindex $members $end]
    set members [lreplace $members $end $end]
    lappend members $tail
  }
  lappend fixed $chain $domain $members
}
set chains $fixed

# --------------------------------------------------------------------
# Reconnection
# --------------------------------------------------------------------

set heads [dict create]
set tails [dict create]
for {set chain 0} {$chain < 9} {incr chain} {
  dict set heads $chain [chain_head $chain]
  dict set tails $chain [chain_tail $chain]
}

foreach {chain domain members} $chains {
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
}

# The record declares the order, so that the scan check holds the chains
# to it.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "order tree"
foreach {chain domain members} $chains {
  set net [dict get $heads $chain]
  set leaves 0
  set domains 0
  set length 0
  set previous ""
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
    if {$previous ne ""} {
      set length [expr {$length + [distance [flop_location $previous] [flop_location $inst]]}]
      if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr leaves
      }
      if {[gate_domain $previous] ne [gate_domain $inst]} {
        incr domains
      }
    }
    set previous $inst
  }

  set tail [dict get $tails $chain]
  $tail disconnect
  $tail connect $net

  scan_report_chain $report $chain $domain $members
  puts [format "RESTITCH: chain %d  %5d flops  %4d leaf changes  %3d gate changes  %8.1f um" \
    $chain [llength $members] $leaves $domains [expr {double($length) / [$block getDbUnitsPerMicron]}]]
}
close $report

# --------------------------------------------------------------------
# Buffers left without loads
# --------------------------------------------------------------------

# Placement repair may have buffered a scan net. Buffers that now drive
# nothing are removed with their nets.
set removed 0
for {set pass 0} {$pass < 4} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      lappend idle $inst
    }
  }
  foreach inst $idle {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  if {[llength $idle] == 0} {
    break
  }
}
puts "RESTITCH: $removed unloaded buffers removed"

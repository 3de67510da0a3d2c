# ====================================================================
# tree_leaf_size.tcl   Leaf buffers of the tree sized to their load
# ====================================================================

# FEQ_LEAF_MASTER names the buffer for every tree buffer whose net drives
# register clock pins and dummy loads alone. FEQ_LEAF_SCOPE is "gated"
# (below a clock gate only) or "all".

set leaf_master [[ord::get_db] findMaster $::env(FEQ_LEAF_MASTER)]
if {$leaf_master eq "NULL"} {
  utl::error FLW 990 "no master $::env(FEQ_LEAF_MASTER)"
}
set scope [expr {[info exists ::env(FEQ_LEAF_SCOPE)] ? $::env(FEQ_LEAF_SCOPE) : "gated"}]

proc below_gate {inst} {
  set seen {}
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    if {[$inst getName] in $seen} {
      return 0
    }
    lappend seen [$inst getName]
  }
}

set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*/)?clkbuf_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set leaf 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set master [[$term getInst] getMaster]
    if {[regexp {^(.*/)?clkload} [[$term getInst] getName]]} {
      continue
    }
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      set leaf 0
      break
    }
  }
  if {!$leaf || ($scope eq "gated" && ![below_gate $inst])} {
    continue
  }
  $inst swapMaster $leaf_master
  incr resized
}
puts "leaf buffers: $resized taken to $::env(FEQ_LEAF_MASTER) ($scope)"

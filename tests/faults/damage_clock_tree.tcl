# ====================================================================
# damage_clock_tree.tcl   Deliberate test damage to the clk tree
# ====================================================================

# A chain of 40 buffers is put in front of the clock input of one leaf of
# clk, and one of 20 between the clk port and the whole tree, so
# clock_report.tcl must see skew and mean insertion delay over budget.
read_db $::env(FEQ_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      return $term
    }
  }
  return NULL
}

# Leaf of a flop on clk
proc reaches_clk {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk] >= 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set leaf NULL
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![reaches_clk $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [clock_input [$driver getInst]] ne "NULL"} {
    set leaf [$driver getInst]
    break
  }
}
if {$leaf eq "NULL"} {
  error "no clock leaf of clk found"
}

# Buffer chains
proc chain {net count name x y} {
  global db block
  set buffer [$db findMaster BUFx2_ASAP7_75t_R]
  for {set index 0} {$index < $count} {incr index} {
    set stage [odb::dbInst_create $block $buffer ${name}_buffer_$index]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    $net setSigType CLOCK
    [$stage findITerm Y] connect $net
  }
  return $net
}

set input [clock_input $leaf]
set net   [$input getNet]
lassign [$leaf getLocation] x y
$input disconnect
$input connect [chain $net 40 damage_clock $x $y]
puts "40 buffers in front of [$leaf getName]/[[$input getMTerm] getName]"

# Root chain
set root [[$block findBTerm clk] getNet]
set loads [$root getITerms]
lassign [[lindex $loads 0] getAvgXY] found x y
set net [chain $root 20 damage_root $x $y]
foreach load $loads {
  $load disconnect
  $load connect $net
}
puts "20 buffers between the clk port and [llength $loads] loads"

write_db $::env(FEQ_DAMAGED_ODB)

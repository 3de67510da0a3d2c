# ====================================================================
# tree_trunk.tcl   Trunk of clk to taps by recursive bisection
# ====================================================================

# Every sink of the clk port net (first-level gates and ungated registers)
# is split by median x and y into FEQ_TAP_LEVELS levels of halves. Each
# split gets a BUFx16f at the centroid of its sinks, so every sink sits
# below the same number of trunk buffers. The tree builder then builds
# only the tap nets, the ungated leaf nets and the gate outputs.

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set levels [expr {[info exists ::env(FEQ_TAP_LEVELS)] ? $::env(FEQ_TAP_LEVELS) : 4}]

set clock_net [$block findNet clk]

# Gates on clk whose loads spread over several regions of a grid of
# FEQ_CLONE_GRID x FEQ_CLONE_GRID are cloned once for each region that
# holds more than a few of their loads. A clone shares ENA and SE.
set grid [expr {[info exists ::env(FEQ_CLONE_GRID)] ? $::env(FEQ_CLONE_GRID) : 0}]
set core [$block getCoreArea]
set clones 0
if {$grid > 0} {
  set cell_w [expr {([$core xMax] - [$core xMin]) / $grid}]
  set cell_h [expr {([$core yMax] - [$core yMin]) / $grid}]
  foreach term [$clock_net getITerms] {
    set gate [$term getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set regions [dict create]
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      set key [expr {int(($x - [$core xMin]) / $cell_w)}],[expr {int(($y - [$core yMin]) / $cell_h)}]
      dict lappend regions $key $load
    }
    if {[dict size $regions] < 2} {
      continue
    }
    set first 1
    dict for {key loads} $regions {
      if {$first || [llength $loads] < 4} {
        set first 0
        continue
      }
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_[incr clones]]
      foreach pin {ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm CLK] connect $clock_net
      set net [odb::dbNet_create $block [$clone getName]_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      set sx 0
      set sy 0
      foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        incr sx $x
        incr sy $y
      }
      $clone setLocation [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]
      $clone setPlacementStatus PLACED
    }
  }
}
puts "trunk: $clones gate clones"

set sinks {}
foreach term [$clock_net getITerms] {
  if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} {
    lappend sinks $term
  }
}
puts "trunk: [llength $sinks] sinks on clk"

proc term_xy {term} {
  lassign [[$term getInst] getLocation] x y
  return [list $x $y]
}

proc centroid {terms} {
  set sx 0.0
  set sy 0.0
  foreach term $terms {
    lassign [term_xy $term] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $terms]
  return [list [expr {int($sx / $count)}] [expr {int($sy / $count)}]]
}

proc halves {terms axis} {
  set keyed [lmap term $terms {list [lindex [term_xy $term] $axis] $term}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

set ::trunk_count 0
proc buffer_at {xy} {
  global block master
  set name trunk_[incr ::trunk_count]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# A tap drives the gates that drive other gates directly. The other gates
# hang one buffer lower, which stands in for the first gate, and the
# ungated registers one more buffer lower, which stands in for a gate.
set ::stages [expr {[info exists ::env(FEQ_TAP_STAGES)] ? $::env(FEQ_TAP_STAGES) : 0}]
proc drives_gates {gate} {
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[string match ICG* [[[$load getInst] getMaster] getName]] && ![$load isOutputSignal]} {
      return 1
    }
  }
  return 0
}
# FEQ_TAP_BUILD = 0 leaves the tap and stage nets to their own buffers,
# and only the nets of the ungated registers go to the builder.
set ::tap_build [expr {[info exists ::env(FEQ_TAP_BUILD)] ? $::env(FEQ_TAP_BUILD) : 1}]
proc tap_sinks {tap terms} {
  set net [[$tap findITerm Y] getNet]
  if {$::tap_build} {
    lappend ::tap_nets [$net getName]
  }
  set upper {}
  set gates {}
  set registers {}
  foreach term $terms {
    set inst [$term getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $term
    } elseif {$::stages && ![drives_gates $inst]} {
      lappend gates $term
    } else {
      lappend upper $term
    }
  }
  set gate_net $net
  set register_net $net
  if {$::stages && [llength $gates] + [llength $registers] > 0} {
    set delay [buffer_at [centroid [concat $gates $registers]]]
    [$delay findITerm A] connect $net
    set gate_net [[$delay findITerm Y] getNet]
    if {$::tap_build} {
      lappend ::tap_nets [$gate_net getName]
    }
    set register_net $gate_net
    if {[llength $registers] > 0} {
      set stand_in [buffer_at [centroid $registers]]
      [$stand_in findITerm A] connect $gate_net
      set register_net [[$stand_in findITerm Y] getNet]
      lappend ::tap_nets [$register_net getName]
    }
  }
  foreach term $upper {
    $term disconnect
    $term connect $net
  }
  foreach term $gates {
    $term disconnect
    $term connect $gate_net
  }
  foreach term $registers {
    $term disconnect
    $term connect $register_net
  }
}

# Splits down to the taps; returns the buffer that drives the group.
set ::tap_nets {}
proc split {terms level axis} {
  global levels
  set inst [buffer_at [centroid $terms]]
  set net [[$inst findITerm Y] getNet]
  if {$level == $levels} {
    tap_sinks $inst $terms
    return $inst
  }
  foreach half [halves $terms $axis] {
    if {[llength $half] == 0} {
      continue
    }
    set child [split $half [expr {$level + 1}] [expr {1 - $axis}]]
    [$child findITerm A] connect $net
  }
  return $inst
}

# Root beside the pin, then the centre of the sinks
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [buffer_at [list [$pin_box xMin] [expr {46 * $units}]]]
[$root findITerm A] connect $clock_net
set centre [split $sinks 0 0]
[$centre findITerm A] connect [[$root findITerm Y] getNet]
puts "trunk: $::trunk_count buffers, [llength $::tap_nets] taps"

# Nets that the builder builds: the taps, every gate output and pclk
set built $::tap_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend built [$net getName]
    }
  }
}
lappend built pclk
# The builder splits the list on spaces itself, so it gets a plain string.
lappend ::cts_args -clk_nets [join $built " "]

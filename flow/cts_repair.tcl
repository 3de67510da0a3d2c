# ====================================================================
# cts_repair.tcl   SRAM clocks, tree-based budgets and timing repair
# ====================================================================

source $::env(FEQ_FLOW)/report.tcl

set block [ord::get_db_block]

# Leaf buffers sized to their load, when FEQ_LEAF_MASTER names one
if {[info exists ::env(FEQ_LEAF_MASTER)] && $::env(FEQ_LEAF_MASTER) ne ""} {
  source [file join $::env(FEQ_FLOW) .. scripts tree_leaf_size.tcl]
}

# --------------------------------------------------------------------
# SRAM clock buffers beside register leaves
# --------------------------------------------------------------------

# A leaf qualifies when buffers alone lead from it back to the clock
# port, so that it is on the ungated register tree.
proc ungated_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver NULL
  set registers 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {[[$pin getMTerm] getName] eq "CLK" && [string match SDF* [[[$pin getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "NULL" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set root [ungated_root $net]
  if {$root ne ""} {
    lassign [$driver getLocation] x y
    lappend leaves [list $driver $root $x $y]
  }
}

# Each SRAM gets a copy of the nearest leaf buffer, fed from the same net
# and placed at its clock pin. Hung on the leaf net itself, the SRAM pin
# and its wire slowed that leaf's register clock slew to 150 ps.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach {inst port} $::feq_sram_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf driver root x y
    if {$root ne $port} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 982 "no register leaf of $port for [$inst getName]"
  }

  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "CTS: %-34s beside %-26s %6.1f um away" [$inst getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
  incr index
}
global_connect

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# --------------------------------------------------------------------
# Constraints against the built tree
# --------------------------------------------------------------------

# Port budgets now count from the mean register clock arrival, so the
# mission SDC is read again. The flow leaves the scan enable free, as in
# the floorplan.
set ::clock_tree_built 1
read_sdc $::env(FEQ_SDC)
unset_case_analysis [get_ports scan_en]
# Setup from the free scan enable is not repaired at 889 ps, because
# mission mode holds it low and shift runs at 10 ns. Its hold is repaired.
set_false_path -setup -from [get_ports scan_en]
if {[feq_sram_hold_uncertainty] ne ""} {
  set_clock_uncertainty -hold [feq_sram_hold_uncertainty] [feq_sram_clock_pins]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

feq_report_stage 4_cts_tree

source $::env(FEQ_FLOW)/clock_fix.tcl
feq_report_stage 4_cts_split

if {$::env(FEQ_TREE_STITCH)} {
  source $::env(FEQ_FLOW)/restitch.tcl
  estimate_parasitics -placement
  feq_report_stage 4_cts_restitched
}

# --------------------------------------------------------------------
# Setup and hold repair
# --------------------------------------------------------------------

if {$::env(FEQ_SETUP_MARGIN) ne ""} {
  set ::env(SETUP_SLACK_MARGIN) $::env(FEQ_SETUP_MARGIN)
}
repair_timing_helper

detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 983 "$violations placement violations after repair"
}
estimate_parasitics -placement

feq_report_stage 4_cts_repaired

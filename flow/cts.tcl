# ====================================================================
# cts.tcl   Clock estimate, gate sizes and SRAM pins before CTS
# ====================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 and M5, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------
# SRAM clock pins off the tree
# --------------------------------------------------------------------

# The tree builder would put the eight SRAMs on a macro tree of their own,
# clocked well ahead of the registers that they feed. Their clock pins are
# taken off the net here and hung on a register leaf after the tree.
set ::feq_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 980 "SRAM [$inst getName] has no clock net"
  }
  lappend ::feq_sram_clocks $inst [$net getName]
  $pin disconnect
}
if {[llength $::feq_sram_clocks] != 16} {
  utl::error FLW 981 "found [expr {[llength $::feq_sram_clocks] / 2}] SRAM clock pins, not 8"
}
puts "CTS: [expr {[llength $::feq_sram_clocks] / 2}] SRAM clock pins taken off the tree"

# --------------------------------------------------------------------
# Register gate sizes
# --------------------------------------------------------------------

# Synthesis maps every gate to ICGx1, which then drove a whole subtree over
# its root wire (82 ps at TT on the table input queue of the first routed
# layout). A gate with more than eight sinks is taken to ICGx4 of its own
# Vt here, so that the tree is balanced with the delay of the final gate.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^ICGx1_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] <= 9} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt]
  incr resized
}
puts "CTS: $resized register gates taken to ICGx4"

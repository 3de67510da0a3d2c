# ====================================================================
# cts.tcl   Clock wire estimate and SRAM clock pins before CTS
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

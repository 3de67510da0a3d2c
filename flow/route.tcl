# ====================================================================
# route.tcl   Routing layers before global route
# ====================================================================

# Signals use M2 to M7, and M8 and M9 carry only the grid. The tree is
# kept on M4 and M5, the layers that its wires were estimated on.
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M5

# The stage's SDC comes from the tree stage, so the repair limit is set again.
source $::env(FEQ_FLOW)/resize.tcl

if {$::env(FEQ_SETUP_MARGIN) ne ""} {
  set ::env(SETUP_SLACK_MARGIN) $::env(FEQ_SETUP_MARGIN)
}

# SRAM clock pins keep any extra hold uncertainty for the repair here.
source $::env(FEQ_FLOW)/report.tcl
if {[feq_sram_hold_uncertainty] ne ""} {
  set_clock_uncertainty -hold [feq_sram_hold_uncertainty] [feq_sram_clock_pins]
}

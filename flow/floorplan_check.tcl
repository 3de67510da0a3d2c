# ====================================================================
# floorplan_check.tcl   Macro and supply checks after the grid
# ====================================================================

source $::env(FEQ_FLOW)/checks.tcl

check_macros
check_supplies -floorplanning

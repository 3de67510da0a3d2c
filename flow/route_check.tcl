# ====================================================================
# route_check.tcl   Judge the global route before detailed routing
# ====================================================================

source $::env(FEQ_FLOW)/report.tcl

# The stage's SDC is written after this hook, so the SRAM clock pins go
# back to the uncertainty of the mission SDC before the route is judged.
if {[feq_sram_hold_uncertainty] ne ""} {
  unset_clock_uncertainty -hold [feq_sram_clock_pins]
}

feq_report_stage 5_1_grt

# The router stops by itself on overflow. A run whose timing is still far
# from met is stopped here too, because detailed routing would take an
# hour and recover only some tens of ps.
set setup [expr {1e12 * [sta::worst_slack_scene slow max]}]
set hold  [expr {1e12 * min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min])}]
if {$setup < $::env(FEQ_ROUTE_SETUP_LIMIT) || $hold < $::env(FEQ_ROUTE_HOLD_LIMIT)} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-rejected.odb
  utl::error FLW 990 [format "global route rejected: setup %.1f ps, hold %.1f ps" $setup $hold]
}

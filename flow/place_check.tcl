# ====================================================================
# place_check.tcl   Checks and timing after detailed placement
# ====================================================================

source $::env(FEQ_FLOW)/checks.tcl

global_connect

set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 970 "$violations placement violations"
}
check_macros
check_supplies
check_constraint_coverage

# --------------------------------------------------------------------
# Timing at the slow corner
# --------------------------------------------------------------------

set paths $::env(REPORTS_DIR)/3_place_paths.txt
report_worst_slack -max > $paths
report_tns >> $paths
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format end >> $paths
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} >> $paths

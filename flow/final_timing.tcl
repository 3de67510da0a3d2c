# ====================================================================
# final_timing.tcl   Extracted timing at each corner
# ====================================================================

source $::env(FEQ_FLOW)/report.tcl

# The stock report reads the SPEF once. It is read again for each corner,
# because the fast corner's hold otherwise differs from sign-off.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

feq_report_stage 6_final

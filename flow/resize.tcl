# ====================================================================
# resize.tcl   Fanout limit for design repair
# ====================================================================

# Liberty and the SDC set no fanout limit. On run 6 every net whose routed
# slew at FF passed 260 ps had more than 80 loads, and the worst, a
# read-pointer decode of the output queue with 82 loads over 40 um, was
# estimated at 88 ps and routed at 326 ps (runs/clock_tree.rst). Repair
# splits every net above FEQ_MAX_FANOUT loads.
set_max_fanout $::env(FEQ_MAX_FANOUT) [current_design]

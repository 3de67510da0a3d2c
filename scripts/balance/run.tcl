# ====================================================================
# run.tcl   Balancing trial on the split database at SS
# ====================================================================

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] measure.tcl]
source [file join [file dirname [info script]] figures.tcl]

set before [clock_figures before]
worst_domains $before 10
clock_power before

source [file join [file dirname [info script]] balance.tcl]

set after [clock_figures after]
worst_domains $after 10
clock_power after
write_db $::env(FEQ_OUT)

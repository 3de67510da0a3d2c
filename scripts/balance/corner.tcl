# ====================================================================
# corner.tcl   Clock figures of one database at one corner
# ====================================================================

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] measure.tcl]
source [file join [file dirname [info script]] figures.tcl]

set arrivals [clock_figures $::env(FEQ_LABEL)]
worst_domains $arrivals 10

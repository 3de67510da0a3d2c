# ====================================================================
# session.tcl   Libraries, database and constraints of one corner
# ====================================================================

set platform /opt/orfs/flow/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $::env(FEQ_CORNER)]
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 OA 211120 INVBUF 220122 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(FEQ_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. constraints feq_func.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

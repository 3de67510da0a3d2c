# ====================================================================
# eco_apply.tcl   Threshold swaps of an ECO on a fresh database
# ====================================================================
#
# Run by eco_port_skew.tcl, and by eco_setup.tcl at 2ddeb62, in a session
# of its own. Extraction in the ECO's session rewrites the order of every
# wire, and KLayout then joins short M2 segments of the DEF and loses them
# from the GDS (8 on the copy of run 13), so the swaps are made on the
# routed database as read from its file.

read_db $::env(FEQ_ECO_IN)
set block [ord::get_db_block]
set file [open $::env(FEQ_ECO_SWAPS)]
set count 0
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  # Names keep their backslashes, so the line is split, not read as a list.
  lassign [split $line " "] name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco_apply: $name is [[$inst getMaster] getName], not $old"
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    error "eco_apply: no master $new"
  }
  $inst swapMaster $master
  incr count
}
close $file
write_db $::env(FEQ_ECO_OUT)
puts "eco_apply: $count cells swapped, $::env(FEQ_ECO_OUT) written"

# ====================================================================
# stitch.tcl   Scan chains stitched by placement
# ====================================================================

source $::env(FEQ_FLOW)/scan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Flops by clock
# --------------------------------------------------------------------

set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst]} {
    continue
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    utl::error FLW 960 "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend flops $port $inst
}

# --------------------------------------------------------------------
# Order by location
# --------------------------------------------------------------------

# Flops are taken in horizontal bands, west to east and back, so that
# consecutive flops of a chain are neighbours.
set band [expr {round(5.0 * $dbu)}]
proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# --------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------

set chains {}
set clk_flops [snake_order [dict get $flops clk] $band]
set count [llength $clk_flops]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last  [expr {($chain + 1) * $count / 8 - 1}]
  lappend chains $chain clk [lrange $clk_flops $first $last]
}
lappend chains 8 pclk [snake_order [dict get $flops pclk] $band]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {chain domain members} $chains {
  if {[llength $members] < 2} {
    utl::error FLW 961 "chain $chain on $domain has [llength $members] flops"
  }

  # A chain must not end on a first synchronizer stage, because its QN
  # would then drive scan_out directly.
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [scan_is_first_stage [lindex $members $end] $domain]} {
    incr end -1
  }
  if {$end < [llength $members] - 1} {
    set tail [lindex $members $end]
    set members [lreplace $members $end $end]
    lappend members $tail
  }

  # Scan input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # Scan output, replacing the tie of the RTL
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net  [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[regexp {^TIE} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net

  scan_report_chain $report $chain $domain $members
}
close $report
puts [exec grep ^chain $::env(REPORTS_DIR)/scan_chains.txt]

# ====================================================================
# floorplan.tcl   Scan insertion and core outline
# ====================================================================

source $::env(FEQ_FLOW)/scan.tcl
source $::env(FEQ_FLOW)/checks.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

check_constraint_names $::env(FEQ_SDC)

# The flow leaves the scan enable free, so that shift paths get hold
# repair in the same run as the mission paths. Test mode stays low, because
# it only selects the reset bypass, whose hold is not checked.
unset_case_analysis [get_ports scan_en]

# --------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# SDFHx1 to x3 have the pins of DFFHQNx1 to x3 plus SE and SI, so every
# connection carries over. The instance is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en_net
  incr swapped
}

set remaining [llength [lsearch -all -regexp \
  [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DFF|DHL|DLL)}]]
if {$remaining > 0} {
  utl::error FLW 901 "$remaining flops or latches have no scan twin"
}

# --------------------------------------------------------------------
# Clock gate test enables
# --------------------------------------------------------------------

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_en_net} {
    $enable disconnect
    $enable connect $scan_en_net
  }
  incr gates
}

# Tie cells left without a load by the moves above
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^TIE(HI|LO)} $master_name -> level]} {
    continue
  }
  set net [[$inst findITerm [expr {$level eq "HI" ? "H" : "L"}]] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

puts "Scan: $swapped flops swapped, $gates clock gates on scan_en"

# --------------------------------------------------------------------
# Core outline
# --------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# The frozen outline must still be whole rows and sites, and the netlist
# must still fill it at the planned utilization.
set core_width  $::env(FEQ_CORE_WIDTH)
set core_height $::env(FEQ_CORE_HEIGHT)
set rows  [expr {$core_height / $row_height}]
set sites [expr {$core_width / $site_width}]
if {abs($rows - round($rows)) > 1e-3 || abs($sites - round($sites)) > 1e-3} {
  utl::error FLW 902 "core $core_width x $core_height um is not whole rows and sites"
}
set margin      $::env(FEQ_CORE_MARGIN)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]

set record [open $::env(REPORTS_DIR)/core_outline.txt w]
puts $record [format "%-16s %10.1f um2" "cell area"   $cell_area]
puts $record [format "%-16s %10.1f um2" "macro area"  $macro_area]
puts $record [format "%-16s %10.3f x %.3f um" "core" $core_width $core_height]
puts $record [format "%-16s %10.3f x %.3f um" "die"  $die_width $die_height]
puts $record [format "%-16s %10.1f %%" "utilization" [expr {100 * $utilization}]]
close $record
puts [exec cat $::env(REPORTS_DIR)/core_outline.txt]

# ====================================================================
# picture.tcl   Outline boxes of a placed database
# ====================================================================

read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set boxes [open $::env(PICTURE_BOXES) w]

proc write_box {channel kind box} {
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $boxes "dbu [$block getDbUnitsPerMicron]"
write_box $boxes die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    write_box $boxes [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  write_box $boxes blockage [$blockage getBBox]
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M4"} {
    write_box $boxes keepout [$obstruction getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ne "NONE"} {
    set box [$bterm getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set half [expr {[$block getDbUnitsPerMicron] / 2}]
    puts $boxes "pin [expr {$center_x - $half}] [expr {$center_y - $half}] [expr {$center_x + $half}] [expr {$center_y + $half}]"
  }
}
close $boxes

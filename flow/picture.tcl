# ====================================================================
# picture.tcl   Instance, macro and pin boxes of a database
# ====================================================================

read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set dump  [open $::env(PICTURE_DUMP) w]

proc write_box {channel kind name box} {
  puts $channel "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# --------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------

puts $dump "dbu [$block getDbUnitsPerMicron]"
write_box $dump die [$block getName] [$block getDieArea]

# --------------------------------------------------------------------
# Instances
# --------------------------------------------------------------------

# Fillers and well taps are left out, so the cells show their own density.
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    write_box $dump macro [$inst getName] [$inst getBBox]
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
    write_box $dump cell [$inst getName] [$inst getBBox]
  }
}

# --------------------------------------------------------------------
# Blockages and obstructions
# --------------------------------------------------------------------

foreach blockage [$block getBlockages] {
  write_box $dump blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getBBox]
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  write_box $dump obstruction [[$box getTechLayer] getName] $box
}

# --------------------------------------------------------------------
# Signal pins
# --------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    continue
  }
  write_box $dump pin [$bterm getName] [$bterm getBBox]
}

close $dump

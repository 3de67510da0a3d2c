# ====================================================================
# macros.tcl   SRAM placement, channels and corner keep-out
# ====================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set die_right   [expr {double([$die xMax]) / $dbu}]
set die_top     [expr {double([$die yMax]) / $dbu}]

# --------------------------------------------------------------------
# Find the macros
# --------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
  if {[regexp {(tbl|sbuf)_ram([0-3])/u_ram$} [$inst getName] -> kind index]} {
    dict set macros [expr {$kind eq "tbl" ? "T" : "S"}]$index $inst
  }
}
if {[dict size $macros] != 8} {
  utl::error FLW 940 "found SRAMs [dict keys $macros], expected T0-T3 and S0-S3"
}

set master       [[dict get $macros T0] getMaster]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set channel      $::env(FEQ_CHANNEL)

# A macro sits on the site grid in x. In y it sits on the M4 track grid,
# so that its M4 pins are on tracks.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set grid [dict create \
  dbu        $dbu \
  x0         [$core xMin] \
  site       [[[lindex [$block getRows] 0] getSite] getWidth] \
  track      [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}] \
  first      [lindex $m4_tracks 0] \
  pin        [expr {round(0.060 * $dbu)}]]

proc place_sram {inst x y orient grid} {
  dict with grid {
    set x [expr {$x0 + int(ceil(($x * $dbu - $x0) / double($site))) * $site}]
    set y [expr {$first + int(floor(($y * $dbu + $pin - $first) / double($track))) * $track - $pin}]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return [expr {double([[$inst getBBox] xMax]) / [dict get $grid dbu]}]
}

# --------------------------------------------------------------------
# Table row, north edge
# --------------------------------------------------------------------

# The SRAM pins are on its west edge in R0, so MY turns them east. Each
# channel faces the same half of both banks.
set north [expr {$core_top - $macro_height}]
set row_x $core_left
foreach {name orient gap} {T0 MY 0 T2 R0 1 T1 MY 0 T3 R0 1} {
  set row_x [place_sram [dict get $macros $name] [expr {$row_x + $gap * $channel}] $north $orient $grid]
}

# --------------------------------------------------------------------
# Symbol buffer pairs, south edge
# --------------------------------------------------------------------

# The east pair leaves a column for the rotators, demappers and output
# registers along the east edge.
set east_column [expr {0.15 * ($core_right - $core_left)}]
set pair_x [expr {$core_right - $east_column - 4 * $macro_width - $channel}]
foreach {name orient gap} {S0 R0 0 S1 MY 0 S2 R0 1 S3 MY 0} {
  set pair_x [place_sram [dict get $macros $name] [expr {$pair_x + $gap * $channel}] $core_bottom $orient $grid]
}

# --------------------------------------------------------------------
# Channels
# --------------------------------------------------------------------

# Soft blockages keep unrelated logic out of the middle of each channel.
# Strips along both pin edges stay open for the read muxes, the write
# registers and the hold buffers of the SRAM inputs.
set strip $::env(FEQ_PIN_STRIP)
foreach {west east} {T0 T2 T1 T3 S1 S2} {
  set west_box [[dict get $macros $west] getBBox]
  set east_box [[dict get $macros $east] getBBox]
  set x0 [expr {[$west_box xMax] + round($strip * $dbu)}]
  set x1 [expr {[$east_box xMin] - round($strip * $dbu)}]
  set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
  set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

# --------------------------------------------------------------------
# Corner keep-out
# --------------------------------------------------------------------

# The process monitor of the chip sits in the north-east corner. No cell
# is placed there and no wire runs below M5.
set keepout [expr {round($::env(FEQ_KEEPOUT) * $dbu)}]
set x0 [expr {[$die xMax] - $keepout}]
set y0 [expr {[$die yMax] - $keepout}]
set x1 [$die xMax]
set y1 [$die yMax]

odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}

# Rows are cut back to the keep-out, so that taps, endcaps and the rails
# that follow the rows stop at its edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 || [$box xMax] <= $x0} {
    continue
  }
  set site   [$row getSite]
  set width  [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set sites  [expr {($x0 - $origin_x) / $width}]
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $width
}

puts "Macros placed:"
foreach name [lsort [dict keys $macros]] {
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  puts [format "  %-3s %-40s %-3s %8.3f %8.3f" $name [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ====================================================================
# pins.tcl   Pin regions by interface and edge
# ====================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_right [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_top   [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc macro_box {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  utl::error FLW 950 "no macro matches $pattern"
}

lassign [macro_box {tbl_ram0/u_ram$}] t0_left t0_bottom t0_right
lassign [macro_box {tbl_ram2/u_ram$}] t2_left
lassign [macro_box {tbl_ram1/u_ram$}] t1_left t1_bottom t1_right
lassign [macro_box {tbl_ram3/u_ram$}] t3_left
lassign [macro_box {sbuf_ram0/u_ram$}] s0_left s0_bottom s0_right s0_top
lassign [macro_box {sbuf_ram1/u_ram$}] s1_left s1_bottom s1_right
lassign [macro_box {sbuf_ram2/u_ram$}] s2_left

set keepout $::env(FEQ_KEEPOUT)

# --------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------

# FFT input, west edge below the table row
set fft [port_names {fft_*}]
set_io_pin_constraint -pin_names $fft \
  -region [format "left:%.2f-%.2f" [expr {0.30 * $die_top}] [expr {$t0_bottom - 1.0}]]

# Table stream, north edge above the two table channels
set tbl [port_names {tbl_*}]
set half [expr {[llength $tbl] / 2}]
set_io_pin_constraint -pin_names [lrange $tbl 0 [expr {$half - 1}]] \
  -region [format "top:%.2f-%.2f" $t0_right $t2_left]
set_io_pin_constraint -pin_names [lrange $tbl $half end] \
  -region [format "top:%.2f-%.2f" $t1_right $t3_left]

# LLR output, east edge below the keep-out
set llr [port_names {llr_*}]
set_io_pin_constraint -pin_names $llr \
  -region [format "right:%.2f-%.2f" [expr {0.05 * $die_top}] [expr {$die_top - $keepout - 1.0}]]

# APB slave, south edge west of the symbol buffer
set apb [port_names {paddr* psel penable pwrite pwdata* prdata* pready pslverr irq}]
set_io_pin_constraint -pin_names $apb \
  -region [format "bottom:%.2f-%.2f" 1.0 [expr {0.75 * $s0_left}]]

# Clocks, resets and test, south edge in the symbol buffer channel
set south [port_names {clk rst_n pclk presetn scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south \
  -region [format "bottom:%.2f-%.2f" $s1_right $s2_left]

set placed [concat $fft $tbl $llr $apb $south]
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose] > 0} {
  utl::error FLW 951 "ports without a pin region: $loose"
}

# ====================================================================
# figures.tcl   Clock figures of clk at one corner
# ====================================================================

proc clock_figures {label} {
  set arrivals [register_arrivals]
  lassign [stats [dict values $arrivals]] count low mean high
  lassign [port_distance $arrivals [feq_port_registers]] port port_name
  lassign [clock_slews] register_slew register_pin tree_slew tree_pin
  set tree_slew 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] eq "clk" || [$net getName] eq "pclk"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        set slew [get_property [get_pins [$pin getName]] slew_max]
        if {$slew > $tree_slew} {
          set tree_slew $slew
          set tree_pin [$pin getName]
        }
      }
    }
  }
  puts [format "FIGURES %-8s %s registers %d min %.1f mean %.1f max %.1f skew %.1f port %.1f (%s) register_slew %.1f (%s) tree_slew %.1f (%s)" \
    $label $::env(FEQ_CORNER) $count $low $mean $high [expr {$high - $low}] $port $port_name \
    $register_slew $register_pin $tree_slew $tree_pin]
  return $arrivals
}

proc worst_domains {arrivals count} {
  set all [dict values $arrivals]
  set centre [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set rows {}
  dict for {gate times} [domain_table $arrivals] {
    lassign [stats $times] n low mean high
    set offset [expr {max($centre - $low, $high - $centre)}]
    lappend rows [list $gate $n $mean $low $high $offset]
  }
  foreach row [lrange [lsort -real -decreasing -index 5 $rows] 0 [expr {$count - 1}]] {
    lassign $row gate n mean low high offset
    puts [format "DOMAIN %-50s %5d mean %6.1f min %6.1f max %6.1f spread %5.1f off %5.1f" \
      $gate $n $mean $low $high [expr {$high - $low}] $offset]
  }
}

proc clock_power {label} {
  puts "POWER $label begin"
  report_power
  puts "POWER $label end"
}

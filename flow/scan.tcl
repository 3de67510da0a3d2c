# ====================================================================
# scan.tcl   Scan flop and clock domain helpers
# ====================================================================

# Name of the clock port behind a clock pin, through clock gates, buffers
# and inverters; empty when the clock comes from logic.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The cell that drives a net, looking through buffers and inverters.
proc scan_net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# A first synchronizer stage samples a port or a flop of the other clock.
proc scan_is_first_stage {inst domain} {
  if {[string match *meta* [$inst getName]]} {
    return 1
  }
  set source [scan_net_source [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    return 0
  }
  if {[string match *dbBTerm* $source]} {
    return [expr {[$source getName] in {rst_n presetn}}]
  }
  if {![scan_is_flop $source]} {
    return 0
  }
  return [expr {[scan_clock_port [$source findITerm CLK]] ne $domain}]
}

# Chain record that the scan shift check reads. Every SDFH stage inverts
# from SI to QN.
proc scan_report_chain {report chain domain members} {
  puts $report [format "chain %d  clock %-4s  flops %5d  inverting %s  first %s  last %s" \
    $chain $domain [llength $members] [expr {[llength $members] % 2 ? "yes" : "no"}] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
}

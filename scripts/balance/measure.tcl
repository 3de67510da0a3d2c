# ====================================================================
# measure.tcl   Register clock arrival, domains and port figures
# ====================================================================

source [file join [file dirname [info script]] .. .. flow report.tcl]

proc driver_inst {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# Midpoint of early and late rise at each SDFH register of clk, ps
proc register_arrivals {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    dict set arrivals [$inst getName] [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

# Gate above a net, or "ungated"
proc domain_of {net} {
  while {1} {
    set inst [driver_inst $net]
    if {$inst eq "NULL"} {
      return ungated
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ungated
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc stats {values} {
  set values [lsort -real $values]
  set sum [tcl::mathop::+ {*}$values]
  list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]
}

proc port_distance {arrivals ports} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set worst 0.0
  set worst_name ""
  dict for {name inst} $ports {
    if {[dict exists $arrivals $name]} {
      set offset [expr {abs([dict get $arrivals $name] - $mean)}]
      if {$offset > $worst} {
        set worst $offset
        set worst_name $name
      }
    }
  }
  list $worst $worst_name
}

# Slowest slew at a register clock pin and at any clock tree pin
proc clock_slews {} {
  set register 0.0
  set register_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $register} {
      set register $slew
      set register_pin [get_full_name $pin]
    }
  }
  set tree 0.0
  set tree_pin ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set sta_pin [get_pins -quiet [$pin getName]]
      if {$sta_pin eq ""} {
        continue
      }
      set slew [get_property $sta_pin slew_max]
      if {$slew > $tree} {
        set tree $slew
        set tree_pin [$pin getName]
      }
    }
  }
  list $register $register_pin $tree $tree_pin
}

proc domain_table {arrivals} {
  set block [ord::get_db_block]
  set domains [dict create]
  dict for {name time} $arrivals {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend domains [domain_of $net] $time
  }
  return $domains
}

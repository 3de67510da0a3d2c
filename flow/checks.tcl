# ====================================================================
# checks.tcl   Flow checks that stop the run
# ====================================================================

# Every name in the constraints must match an object.
proc check_constraint_names {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^.*(?:STA-0366|STA-0138|STA-0349|STA-0350|STA-0351|not found).*$} $text]
  if {[llength $missing] > 0} {
    utl::error FLW 910 "constraints name objects that do not exist:\n[join $missing \n]"
  }
}

# Every endpoint is timed and every register is clocked. An endpoint that
# only an asynchronous input reaches counts as timed when a max delay
# bounds it, although check_setup lists it.
proc check_constraint_coverage {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [string trim [utl::teeStringEnd]]
  set faults {}
  set endpoints 0
  foreach line [split $text \n] {
    if {[regexp {unconstrained endpoints} $line]} {
      set endpoints 1
    } elseif {$endpoints && [regexp {^\s+(\S+)$} $line -> pin]} {
      utl::teeStringBegin
      report_checks -to $pin -format end
      if {![string match "*max_delay/setup*" [utl::teeStringEnd]]} {
        lappend faults "unconstrained endpoint $pin"
      }
    } elseif {[string trim $line] ne ""} {
      set endpoints 0
      lappend faults $line
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 911 "check_setup is not clean:\n[join $faults \n]"
  }
}

# Macros are fixed, inside the core, on the site grid and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set rows  [$block getRows]
  set row   [lindex $rows 0]
  set site_width [[$row getSite] getWidth]
  set origin_x   [$core xMin]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 920 "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 921 "macro $name lies outside the core"
    }
    if {([$box xMin] - $origin_x) % $site_width != 0} {
      utl::error FLW 922 "macro $name is off the site grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        utl::error FLW 923 "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] != 8} {
    utl::error FLW 924 "found [llength $boxes] macros, not 8"
  }
}

# Every supply pin is on its net, and both nets pass the grid check.
proc check_supplies {args} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$pin getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        utl::error FLW 930 "[$inst getName]/[[$pin getMTerm] getName] is not on $wanted"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args -error_file $::env(REPORTS_DIR)/grid_$net.rpt
  }
}

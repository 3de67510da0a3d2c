# ====================================================================
# views_common.tcl   Settings, libraries and stamps of the view sessions
# ====================================================================

proc views_need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "views: $name is not set"
    }
  }
  if {![file exists $::env(FEQ_VIEWS_ODB)]} {
    error "views: $::env(FEQ_VIEWS_ODB) is missing"
  }
}

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}

proc corner_libraries {corner} {
  global platform
  if {$corner ni {SS FF}} {
    error "views: corner $corner is neither SS nor FF"
  }
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 OA 211120 INVBUF 220122 SIMPLE 211120 SEQ 220123} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        error "views: found [llength $found] $group $vt $corner libraries, not 1"
      }
      lappend libraries {*}$found
    }
  }
  lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
  return $libraries
}

proc stamp {path comment} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file $comment
  puts -nonewline $file $text
  close $file
}

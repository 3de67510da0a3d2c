# ====================================================================
# views.tcl   Abstract, netlist and parasitics of the routed block
# ====================================================================

source [file join [file dirname [info script]] views_common.tcl]
views_need {FEQ_VIEWS_CORNER FEQ_VIEWS_ODB FEQ_VIEWS_DIR FEQ_VIEWS_WORK}
set corner $::env(FEQ_VIEWS_CORNER)
set views  $::env(FEQ_VIEWS_DIR)
set work   $::env(FEQ_VIEWS_WORK)
file mkdir $views $work

foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $::env(FEQ_VIEWS_ODB)

# --------------------------------------------------------------------
# Layout views
# --------------------------------------------------------------------

# The chip places its process monitor in the keep-out, so the abstract
# leaves the square free below M5. The square is the hard placement
# blockage, which flow/macros.tcl covers with obstructions on M1 to M4.
# Those obstructions are removed in this session only, and any shape that
# the writer still merges into the square is cut back to its edge.
proc below_m5 {layer} {
  switch [$layer getType] {
    ROUTING { return [expr {[$layer getRoutingLevel] < 5}] }
    CUT {
      set lower [$layer getLowerLayer]
      return [expr {$lower eq "NULL" || [$lower getRoutingLevel] < 5}]
    }
    default { return 1 }
  }
}

proc micron_text {value micron} {
  set text [format %.4f [expr {double($value) / $micron}]]
  return [string trimright [string trimright $text 0] .]
}

proc cut_back {box square} {
  lassign $box x0 y0 x1 y1
  lassign $square sx0 sy0 sx1 sy1
  set pieces {}
  if {$x0 < $sx0} { lappend pieces [list $x0 $y0 $sx0 $y1] }
  if {$x1 > $sx1} { lappend pieces [list $sx1 $y0 $x1 $y1] }
  set left  [expr {max($x0, $sx0)}]
  set right [expr {min($x1, $sx1)}]
  if {$y0 < $sy0} { lappend pieces [list $left $y0 $right $sy0] }
  if {$y1 > $sy1} { lappend pieces [list $left $sy1 $right $y1] }
  return $pieces
}

proc free_keepout {source target block} {
  set tech   [ord::get_db_tech]
  set micron [$block getDbUnitsPerMicron]

  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend hard [$blockage getBBox]
    }
  }
  if {[llength $hard] != 1} {
    error "views: the database has [llength $hard] hard placement blockages, not the one keep-out"
  }
  set box [lindex $hard 0]
  set square [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  set removed {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $square} {
      lappend removed [[$shape getTechLayer] getName]
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {[lsort $removed] ne {M1 M2 M3 M4}} {
    error "views: the keep-out has obstructions on {$removed}, not on M1 to M4"
  }

  write_abstract_lef $source

  set input [open $source]
  set output [open $target w]
  set section none
  set low 0
  set cut 0
  set pieces 0
  set layer ""
  while {[gets $input line] >= 0} {
    set words [string map {; " "} $line]
    switch -regexp -- [lindex $words 0] {
      ^PIN$   { set section "pin [lindex $words 1]" }
      ^OBS$   { set section obstruction }
      ^LAYER$ {
        set layer [lindex $words 1]
        set found [$tech findLayer $layer]
        if {$found eq "NULL"} {
          error "views: the abstract names the layer $layer, which the technology lacks"
        }
        set low [below_m5 $found]
      }
      ^POLYGON$ {
        if {$low} {
          error "views: the abstract has a polygon on $layer, which the keep-out cut does not handle"
        }
      }
      ^RECT$ {
        if {$low} {
          if {[llength $words] != 5} {
            error "views: the abstract line '$line' is not a plain rectangle"
          }
          set shape {}
          foreach value [lrange $words 1 4] {
            lappend shape [expr {round($value * $micron)}]
          }
          lassign $shape x0 y0 x1 y1
          lassign $square sx0 sy0 sx1 sy1
          if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} {
            if {$section ne "obstruction"} {
              error "views: $section has a shape on $layer in the keep-out"
            }
            incr cut
            regexp {^\s*} $line indent
            foreach piece [cut_back $shape $square] {
              set text {}
              foreach value $piece {
                lappend text [micron_text $value $micron]
              }
              puts $output "${indent}RECT  [join $text " "] ;"
              incr pieces
            }
            continue
          }
        }
      }
    }
    puts $output $line
  }
  close $input
  close $output
  puts "views: removed the keep-out obstructions on $removed, cut $cut rectangles below M5 back to its edge ($pieces remain)"
}

# The abstract and the netlist do not depend on the corner, so the slow
# session writes them.
if {$corner eq "SS"} {
  free_keepout $work/feq_abstract.lef $views/feq.lef [ord::get_db_block]
  stamp $views/feq.lef "# Generated by make views (flow/views.tcl) from the routed block"

  # Netlist without fill, decap and tap cells
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [$master isEndCap]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/feq.v
}

# --------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------

# The platform has one set of extraction rules, so both corners' SPEF
# files hold the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/feq_$corner.spef

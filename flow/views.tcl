# ====================================================================
# views.tcl   Hand-off views of the routed block at one corner
# ====================================================================

foreach name {FEQ_VIEWS_CORNER FEQ_VIEWS_ODB FEQ_VIEWS_SDC FEQ_VIEWS_DIR FEQ_VIEWS_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set corner $::env(FEQ_VIEWS_CORNER)
if {$corner ni {SS FF}} {
  error "views: corner $corner is neither SS nor FF"
}
foreach path [list $::env(FEQ_VIEWS_ODB) $::env(FEQ_VIEWS_SDC)] {
  if {![file exists $path]} {
    error "views: $path is missing"
  }
}
set views $::env(FEQ_VIEWS_DIR)
set work  $::env(FEQ_VIEWS_WORK)
file mkdir $views $work

# --------------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------------

# Only this corner is loaded. With both corners in one session the fast
# model takes the slow corner's clock-to-output delays.
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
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
foreach library $libraries {
  read_liberty $library
}

read_db $::env(FEQ_VIEWS_ODB)

# --------------------------------------------------------------------
# Layout views
# --------------------------------------------------------------------

# The abstract and the netlist do not depend on the corner, so the slow
# session writes them.
if {$corner eq "SS"} {
  write_abstract_lef $views/feq.lef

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
# Constraints for the timing model
# --------------------------------------------------------------------

# write_timing_model adds the delay of an input's driving cell to every
# arc from it, the clock ports included. The model reads the hand-off
# SDC without its set_driving_cell lines, so the arcs start at the pins.
set source [open $::env(FEQ_VIEWS_SDC)]
set model_sdc $work/feq_model_$corner.sdc
set target [open $model_sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line]} {
    if {[string index $line end] eq "\\"} {
      error "views: a set_driving_cell command in $::env(FEQ_VIEWS_SDC) goes on past its line"
    }
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
puts "views: $dropped set_driving_cell lines left out of $model_sdc"
read_sdc $model_sdc

# --------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------

# The platform has one set of extraction rules, so both corners' SPEF
# files hold the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/feq_$corner.spef
read_spef $views/feq_$corner.spef

# --------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------

write_timing_model -library_name feq_$corner -cell_name feq $views/feq_$corner.lib

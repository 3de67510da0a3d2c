# ====================================================================
# power_netlist.tcl   Final netlist without physical-only cells
# ====================================================================

foreach name {POWER_ODB POWER_FINAL_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_netlist: FAIL $name is not set"
    exit 1
  }
}
if {![file isfile $::env(POWER_ODB)]} {
  puts "power_netlist: FAIL database $::env(POWER_ODB) is missing"
  exit 1
}

read_db $::env(POWER_ODB)

# Fillers, taps and decaps have no signal pin and no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}

write_verilog -remove_cells $physical $::env(POWER_FINAL_NETLIST)
puts "power_netlist: [expr {[llength [$block getInsts]] - $removed}] of [llength [$block getInsts]] instances written, $removed fillers, taps and decaps left out"

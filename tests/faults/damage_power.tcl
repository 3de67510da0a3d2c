# ====================================================================
# damage_power.tcl   SPEF copy with heavy clock nets and bare APB nets
# ====================================================================

foreach name {POWER_SPEF POWER_DAMAGED_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "damage_power: $name is not set"
    exit 1
  }
}

# Nets of the ungated clock trees, named without a unit path, get 100
# times their capacitance, so idle power follows full load past its limit.
# Nets of the APB slave lose their parasitics, so their drivers keep loads
# without a wire.
set scale 100.0
set heavy [dict create]
set bare  [dict create]

set source  [open $::env(POWER_SPEF)]
set damaged [open $::env(POWER_DAMAGED_SPEF) w]
set mode plain
set in_cap 0
set scaled 0
set removed 0

while {[gets $source line] >= 0} {

  # Name map
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    if {[string match clknet_* $name] && [string first / $name] < 0} {
      dict set heavy $index 1
    } elseif {[string match u_apb/* $name]} {
      dict set bare $index 1
    }
  }

  # Nets
  if {[regexp {^\*D_NET \*(\d+) (\S+)$} $line -> index total]} {
    set mode plain
    set in_cap 0
    if {[dict exists $bare $index]} {
      set mode bare
      incr removed
    } elseif {[dict exists $heavy $index]} {
      set mode heavy
      incr scaled
      set line "*D_NET *$index [expr {$total * $scale}]"
    }
  } elseif {$line eq "*CAP"} {
    set in_cap 1
  } elseif {$line eq "*RES" || $line eq "*END"} {
    set in_cap 0
  } elseif {$mode eq "heavy" && $in_cap && [regexp {^(.*) (\S+)$} $line -> head value]} {
    set line "$head [expr {$value * $scale}]"
  }

  if {$mode ne "bare"} {
    puts $damaged $line
  }
  if {$line eq "*END"} {
    set mode plain
  }
}
close $source
close $damaged

if {$scaled == 0 || $removed == 0} {
  puts "damage_power: found $scaled clock nets and $removed APB nets, expected both"
  exit 1
}
puts "damage_power: $scaled ungated clock nets scaled by $scale, $removed APB nets without parasitics"

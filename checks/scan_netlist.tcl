# Netlist of the stitched design for the scan shift simulation

source [file join [file dirname [info script]] load_design.tcl]

# Taps, fill and decaps have no signal pins and no simulation model, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "scan netlist: $::env(NETLIST) from $design_db"

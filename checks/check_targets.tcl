# Vt share and raw bus of the placed or routed block

source [file join [file dirname [info script]] load_design.tcl]

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] - vt]} {
    return $vt
  }
  return ""
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Back through buffers and inverters from a net to what drives it: a port name or an
# output pin, with the number of inverters passed
proc trace_back {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin $driver $inversions]
    }
    if {[is_inverter $inst]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inversions]
}

# Loads that a net reaches through buffers and inverters, as instance/pin or port names
proc loads_of {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      } else {
        lappend found "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# Loads other than the expected one, scan inputs and scan outputs aside
proc other_loads {net expected} {
  set others {}
  foreach load [loads_of $net] {
    if {$load ne $expected && ![string match */SI $load] && ![string match scan_out* $load]} {
      lappend others $load
    }
  }
  return $others
}

# A flop on the raw bus: its faults, or an empty list
proc raw_flop_faults {flop bit what} {
  set faults {}
  set master [$flop getMaster]
  foreach mterm [$master getMTerms] {
    if {[regexp {^(RESET|SET|CLR|PRE)} [$mterm getName]]} {
      lappend faults "raw_out\[$bit\] $what [plain [$flop getName]] has the reset pin [$mterm getName]"
    }
  }
  set name [plain [$flop getName]]
  lassign [trace_back [[$flop findITerm CLK] getNet]] kind source inversions
  if {$kind ne "port" || $source ne "clk"} {
    if {$kind eq "port"} {
      set from "the port $source"
    } elseif {$kind eq "pin"} {
      set from "[plain [[$source getInst] getName]] ([[[$source getInst] getMaster] getName])"
    } else {
      set from nothing
    }
    lappend faults "raw_out\[$bit\] $what $name is clocked from $from, not straight from clk"
  } elseif {$inversions % 2} {
    lappend faults "raw_out\[$bit\] $what $name takes the falling edge of clk"
  }
  return $faults
}

# Vt share
# Every standard cell counts except taps, fill and decaps, which have no signal pin.
set counts [dict create L 0 SL 0 R 0 SRAM 0 other 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    continue
  }
  set vt [flavour $master]
  dict incr counts [expr {$vt eq "" ? "other" : $vt}]
  incr cells
}
if {$cells == 0} {
  check_line FAIL slvt_share "no standard cells in $design_db"
} else {
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  check_line [expr {$share <= 32.0 ? "PASS" : "FAIL"}] slvt_share [format \
    "SLVT %d of %d cells (%.1f%%, at most 32%%), LVT %d, RVT %d, other %d" \
    [dict get $counts SL] $cells $share [dict get $counts L] [dict get $counts R] \
    [expr {[dict get $counts SRAM] + [dict get $counts other]}]]
}

# Raw bus
# raw_out[i] must come from raw_in[i] through exactly two flops of clk, with only buffers and
# inverters between, no reset and no other load on the way. The scan path through SI is allowed.
set faults {}
set width 0
foreach bterm [$block getBTerms] {
  if {[regexp {^raw_out\[([0-9]+)\]$} [$bterm getName] - bit]} {
    incr width
  }
}
for {set bit 0} {$bit < $width} {incr bit} {
  set out_net [[$block findBTerm raw_out\[$bit\]] getNet]
  if {$out_net eq "NULL"} {
    lappend faults "raw_out\[$bit\] is not connected"
    continue
  }
  set inversions 0
  set chain {}
  set net $out_net
  for {set stage 0} {$stage < 3} {incr stage} {
    lassign [trace_back $net] kind source passed
    incr inversions $passed
    if {$kind ne "pin"} {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} {
      set kind logic
      set source "[plain [$inst getName]] ($master)"
      break
    }
    if {[[$source getMTerm] getName] eq "QN"} {
      incr inversions
    }
    lappend chain $inst $source
    set net [[$inst findITerm D] getNet]
  }
  set flops [expr {[llength $chain] / 2}]
  if {$kind ne "port" || $source ne "raw_in\[$bit\]" || $flops != 2} {
    set reached [dict get [dict create port $source logic $source pin "a third flop" none "no driver"] $kind]
    lappend faults "raw_out\[$bit\] comes from $reached after $flops flops"
    continue
  }
  lassign $chain second second_out first first_out
  if {$inversions % 2} {
    lappend faults "raw_out\[$bit\] is raw_in\[$bit\] inverted"
  }
  lappend faults {*}[raw_flop_faults $first $bit "stage 1"]
  lappend faults {*}[raw_flop_faults $second $bit "stage 2"]
  set in_net [[$block findBTerm raw_in\[$bit\]] getNet]
  foreach {net expected} [list $in_net [plain [$first getName]]/D \
                               [$first_out getNet] [plain [$second getName]]/D \
                               [$second_out getNet] raw_out\[$bit\]] {
    set others [other_loads $net $expected]
    if {[llength $others] > 0} {
      lappend faults "raw_out\[$bit\] path also drives [join [lrange $others 0 2] {, }]"
    }
  }
}
if {$width != 256} {
  lappend faults "the block has $width raw_out bits, not 256"
}
if {[llength $faults] == 0} {
  check_line PASS raw_bus "256 bits, raw_in\[i\] to raw_out\[i\] through two flops of clk without reset, 2 cycles (at most 3)"
} else {
  foreach fault [lrange $faults 0 19] {
    puts "     raw_bus            $fault"
  }
  check_line FAIL raw_bus "[llength $faults] faults"
}

puts [expr {$failures == 0 ? "target check passed" : "target check: $failures failed"}]
exit [expr {$failures == 0 ? 0 : 1}]

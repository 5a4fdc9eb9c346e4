# Placed block against the floorplan and scan targets

set failures 0

proc report {status name detail} {
  puts [format "%-4s %-18s %s" $status $name $detail]
  if {$status ne "PASS"} {
    incr ::failures
  }
}

# A check that stops with an error counts as failed.
proc check {name body} {
  if {[catch {uplevel #0 $body} result]} {
    report FAIL $name "could not run: $result"
  } else {
    report {*}$result
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / $::dbu}]
}

proc area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

# Port that drives a pin through buffers, inverters and clock gates
proc source_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_buffer $inst]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# Placed database
if {![info exists ::env(PLACED_DB)] || ![file readable $::env(PLACED_DB)]} {
  report FAIL database "cannot read the placed database (PLACED_DB=[expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : {unset}}])"
  exit 1
}
if {[catch {read_db $::env(PLACED_DB)} result]} {
  report FAIL database "cannot read $::env(PLACED_DB): $result"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set root [file dirname [file dirname [file normalize [info script]]]]

set macros {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
      lappend banks $inst
    }
  }
}

# Utilization
# Cells and macros over the core. The outline is frozen at 53% of the routed
# area, so the placed design reads a point or two lower before the clock tree
# and hold repair, and three points either way are allowed.
check utilization {
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      set used [expr {$used + [area [$inst getBBox]]}]
    }
  }
  set value [expr {100.0 * $used / [area $core]}]
  set status [expr {abs($value - 53.0) <= 3.0 ? "PASS" : "FAIL"}]
  list $status utilization [format "%.1f%% of the core (53%% +- 3)" $value]
}

# Aspect ratio
# The outline is about 1.2 to 1, width to height. Rows and the core margin
# move it by far less than 0.02.
check aspect_ratio {
  set value [expr {double([$die dx]) / [$die dy]}]
  set status [expr {abs($value - 1.2) <= 0.02 ? "PASS" : "FAIL"}]
  list $status aspect_ratio [format "die %.2f x %.2f um, %.3f (1.2 +- 0.02)" \
    [microns [$die dx]] [microns [$die dy]] $value]
}

# Bank row
# Eight upright banks, fixed, side by side, each flush with the south edge
# of the core within one row. A bank turned by 90 degrees would put its M4
# pins on an edge that the horizontal M4 tracks cannot reach.
check bank_row {
  set faults {}
  if {[llength $banks] != 8} {
    lappend faults "[llength $banks] banks, not 8"
  }
  set previous ""
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned ([$inst getOrient])"
    }
    if {abs([$box yMin] - [$core yMin]) > [expr {int(0.27 * $dbu)}]} {
      lappend faults [format "%s stands %.2f um above the core edge" $name [microns [expr {[$box yMin] - [$core yMin]}]]]
    }
    if {$previous ne "" && [$box xMin] < [[$previous getBBox] xMax]} {
      lappend faults "$name overlaps [$previous getName]"
    }
    set previous $inst
  }
  if {[llength $faults] == 0} {
    list PASS bank_row "8 banks on the south edge of the core"
  } else {
    list FAIL bank_row [join $faults "; "]
  }
}

# Macro orientation
# Banks pair up west to east, pairs 0 to 3, and the two banks of a channel
# belong to one bank pair (their names agree above g_bank, u_ram, u_macro).
# In each pair the west bank is mirrored, so that both pin edges face the
# channel between them, and both have the same north-south sense. Every
# macro has at least 5 um of core in front of its pins, room for the hold
# buffers of its inputs.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
    incr count
  }
  set center [expr {double($sum) / $count}]
  if {abs($center - [$box xMin]) < abs($center - [$box xMax])} {
    return west
  }
  return east
}

proc pin_height {inst name} {
  set pin [[$inst findITerm $name] getBBox]
  return [expr {([$pin yMin] + [$pin yMax]) / 2}]
}

check macro_orient {
  set faults {}
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
  set pairs {}
  foreach {west east} $ordered {
    if {$east eq ""} {
      lappend faults "[$west getName] has no partner"
      continue
    }
    set pair [join [lrange [split [$west getName] .] 0 end-3] .]
    if {$pair ne [join [lrange [split [$east getName] .] 0 end-3] .]} {
      lappend faults "[$west getName] and [$east getName] share a channel but not a bank pair"
    }
    lappend pairs $pair
    if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
      lappend faults "[$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) do not face each other"
    }
    if {abs([pin_height $west clk] - [pin_height $east clk]) > $::dbu} {
      lappend faults "[$west getName] and [$east getName] are not mirror images"
    }
  }
  if {$pairs ne [lsort -dictionary -unique $pairs]} {
    lappend faults "bank pairs stand in the order $pairs from west to east"
  }
  set reach [expr {5 * $dbu}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[pin_side $inst] eq "west"} {
      set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} {
      lappend faults "[$inst getName] faces the core edge"
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $front [box_list [$other getBBox]]]} {
        lappend faults "[$inst getName] faces [$other getName]"
      }
    }
  }
  if {[llength $faults] == 0} {
    list PASS macro_orient "[expr {[llength $banks] / 2}] mirrored pairs, every pin edge faces open core"
  } else {
    list FAIL macro_orient [join $faults "; "]
  }
}

# Keep-outs
# Every side of a macro that borders the core needs a strip of at least
# 1 um that no row reaches, or a hard placement blockage or a halo over it.
check keepouts {
  set faults {}
  set margin $dbu
  set rows [lmap row [$block getRows] {box_list [$row getBBox]}]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [box_list [$blockage getBBox]]
    }
  }
  foreach inst $macros {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set halo [$inst getHalo]
    set strips [dict create \
      west [list [expr {$x0 - $margin}] $y0 $x0 $y1] \
      east [list $x1 $y0 [expr {$x1 + $margin}] $y1] \
      south [list $x0 [expr {$y0 - $margin}] $x1 $y0] \
      north [list $x0 $y1 $x1 [expr {$y1 + $margin}]]]
    dict for {side strip} $strips {
      lassign $strip sx0 sy0 sx1 sy1
      if {$sx0 < [$core xMin] || $sy0 < [$core yMin] || $sx1 > [$core xMax] || $sy1 > [$core yMax]} {
        continue
      }
      set kept [expr {$halo ne "NULL"}]
      foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$bx0 <= $sx0 && $by0 <= $sy0 && $bx1 >= $sx1 && $by1 >= $sy1} {
          set kept 1
        }
      }
      if {!$kept} {
        set kept 1
        foreach row $rows {
          if {[overlaps $row $strip]} {
            set kept 0
            break
          }
        }
      }
      if {!$kept} {
        lappend faults "[$inst getName] has no keep-out on its $side side"
      }
    }
  }
  if {[llength $faults] == 0} {
    list PASS keepouts "[llength $macros] macros, each kept clear by 1 um or more"
  } else {
    list FAIL keepouts "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"
  }
}

# Port edges and layers
check port_edges {
  set sides {
    west {adc_data* adc_start raw_in* scan_in*}
    east {raw_out* pk_* scan_out*}
    north {s_axi_* clk rst_n axi_clk axi_rst_n scan_en}
  }
  set faults {}
  set counts [dict create west 0 east 0 north 0]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side ""
    dict for {edge patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set side $edge
        }
      }
    }
    if {$side eq ""} {
      lappend faults "$name is not a port of the block"
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$bterm getBBox]
    set on_edge [dict get [dict create \
      west [expr {[$box xMin] == [$die xMin]}] \
      east [expr {[$box xMax] == [$die xMax]}] \
      north [expr {[$box yMax] == [$die yMax]}]] $side]
    if {!$on_edge} {
      lappend faults "$name is not on the $side edge"
    } else {
      dict incr counts $side
    }
  }
  if {[llength $faults] == 0} {
    list PASS port_edges "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north]"
  } else {
    list FAIL port_edges "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"
  }
}

check pin_layers {
  set faults {}
  set top 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        set top [expr {max($top, $level)}]
        if {$level > 7} {
          lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {[llength $faults] == 0} {
    list PASS pin_layers "signal pins on M$top and below"
  } else {
    list FAIL pin_layers "[llength $faults] pins above M7: [join [lrange $faults 0 4] {; }]"
  }
}

# Routing layers
# The database keeps the range of set_routing_layers. The scripts and make
# files of the flow are read as well, so that a setting that a later stage
# would apply is caught too. A flow without any setting fails, because the
# router would then take every layer up to M9.
check routing_layers {
  set faults {}
  foreach {what level} [list signal [$block getMaxRoutingLayer] clock [$block getMaxLayerForClock]] {
    if {$level <= 0 || $level > 7} {
      lappend faults "database $what layers end at level $level"
    }
  }
  set settings [glob -nocomplain -directory $root Makefile]
  foreach folder [list $root/flow] {
    foreach pattern {*.tcl *.mk *.cfg} {
      lappend settings {*}[glob -nocomplain -directory $folder $pattern]
      lappend settings {*}[glob -nocomplain -directory $folder */$pattern]
    }
  }
  set found 0
  foreach file $settings {
    set stream [open $file]
    set number 0
    foreach line [split [read $stream] \n] {
      incr number
      set layers {}
      if {[regexp {^\s*#} $line]} {
        continue
      }
      foreach pattern {
        {-(?:signal|clock)\s+M[0-9]+-(\S+)}
        {set\s+(?:signal|clock)_layers\s+M[0-9]+-(\S+)}
        {MAX_(?:CLK_)?ROUTING_LAYER\s*[:?]?=\s*(\S+)}
      } {
        foreach {- layer} [regexp -all -inline -- $pattern $line] {
          lappend layers $layer
        }
      }
      foreach layer $layers {
        incr found
        if {![regexp {^M([0-9]+)$} $layer - level] || $level > 7} {
          lappend faults "[file tail $file]:$number sets $layer"
        }
      }
    }
    close $stream
  }
  if {$found == 0} {
    lappend faults "no routing layer setting in the flow"
  }
  if {[llength $faults] == 0} {
    list PASS routing_layers "database and $found settings end at M7 or below"
  } else {
    list FAIL routing_layers [join $faults "; "]
  }
}

# Scan chains
# Each chain is traced from scan_in[i] through the SI pins, across any
# buffers, to scan_out[i]. Every flop must lie on exactly one chain, and all
# flops of a chain must be clocked from the same clock port.
check scan_chains {
  set faults {}
  set seen [dict create]
  set lengths {}
  for {set i 0} {$i < 16} {incr i} {
    set bterm [$block findBTerm scan_in\[$i\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend faults "scan_in\[$i\] missing or unconnected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend faults "chain $i splits or ends after $length flops ([llength $loads] scan loads)"
        break
      }
      set load [lindex $loads 0]
      if {[$load getTypeName] eq "dbBTerm"} {
        if {[$load getName] ne "scan_out\[$i\]"} {
          lappend faults "chain $i ends at [$load getName]"
        }
        break
      }
      set inst [$load getInst]
      if {[dict exists $seen [$inst getName]]} {
        lappend faults "[$inst getName] is on chains [dict get $seen [$inst getName]] and $i"
        break
      }
      dict set seen [$inst getName] $i
      incr length
      set domain [source_port [$inst findITerm CLK]]
      if {$domain ni $domains} {
        lappend domains $domain
      }
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend faults "chain $i stops at [$inst getName], whose QN is open"
        break
      }
    }
    if {[llength $domains] != 1 || [lindex $domains 0] ni {clk axi_clk}} {
      lappend faults "chain $i has clocks {$domains}"
    }
    lappend lengths "$i:[join $domains ,]:$length"
  }
  set flops 0
  set off_chain {}
  set bad_enable {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      if {[source_port [$inst findITerm SE]] ne "scan_en"} {
        lappend bad_enable [$inst getName]
      }
    }
    if {![is_sequential $master]} {
      continue
    }
    incr flops
    if {![dict exists $seen [$inst getName]]} {
      lappend off_chain [$inst getName]
    } elseif {[source_port [$inst findITerm SE]] ne "scan_en"} {
      lappend bad_enable [$inst getName]
    }
  }
  if {[llength $off_chain] > 0} {
    lappend faults "[llength $off_chain] flops on no chain, such as [lindex $off_chain 0]"
  }
  if {[llength $bad_enable] > 0} {
    lappend faults "[llength $bad_enable] SE pins not driven by scan_en, such as [lindex $bad_enable 0]"
  }
  if {[llength $faults] == 0} {
    list PASS scan_chains "16 chains hold all $flops flops: [join $lengths { }]"
  } else {
    list FAIL scan_chains "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"
  }
}

puts [expr {$failures == 0 ? "floorplan check passed" : "floorplan check: $failures failed"}]
exit [expr {$failures == 0 ? 0 : 1}]

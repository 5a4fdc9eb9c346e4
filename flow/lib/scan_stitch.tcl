# Stitch the scan chains by location, run after the first global placement

set block [ord::get_db_block]
set chain_count 16

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock pin back through clock gates and buffers to its port
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock domain
set domains [dict create]
set strays {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend strays "[$inst getName] ($master)"
    continue
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root ne "clk" && $root ne "axi_clk"} {
    lappend strays "[$inst getName] (clocked from '$root')"
    continue
  }
  lassign [scan_center $inst] x y
  dict lappend domains $root [list $inst $x $y]
}
if {[llength $strays] > 0} {
  foreach line [lrange $strays 0 19] {
    puts "scan stitch: cannot chain $line"
  }
  error "scan stitch: [llength $strays] sequential cells are not scan flops of clk or axi_clk"
}

# Chains per domain
# The sixteen chains are shared out in proportion to the flop counts, by
# largest remainder and with at least one per domain, which keeps the longest
# chain and so the shift time short.
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set shares [dict create]
set given 0
set remainders {}
dict for {domain flops} $domains {
  set exact [expr {double($chain_count) * [llength $flops] / $total}]
  set share [expr {max(1, int(floor($exact)))}]
  dict set shares $domain $share
  incr given $share
  lappend remainders [list $domain [expr {$exact - floor($exact)}]]
}
set remainders [lsort -real -decreasing -index 1 $remainders]
while {$given < $chain_count} {
  set domain [lindex $remainders 0 0]
  set remainders [concat [lrange $remainders 1 end] [list [lindex $remainders 0]]]
  dict incr shares $domain
  incr given
}

# Order by location
# Each domain is cut into horizontal bands of equal flop count. A band is
# walked in columns from west to east, up one column and down the next, so
# every chain starts on the west side and ends on the east side. The column
# width sqrt(3 * W * H / n) balances the vertical runs against the hops
# between neighbours in a band of W by H holding n flops.
set chains {}
dict for {domain flops} $domains {
  set share [dict get $shares $domain]
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  for {set band 0} {$band < $share} {incr band} {
    set first [expr {$band * $count / $share}]
    set last [expr {($band + 1) * $count / $share - 1}]
    set members [lrange $flops $first $last]
    if {[llength $members] == 0} {
      error "scan stitch: $domain has fewer flops than chains"
    }
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set column [expr {max([$block micronsToDbu 1.0], int(sqrt(3.0 * $width * $height / [llength $members])))}]
    set keyed {}
    foreach flop $members {
      lassign $flop inst x y
      set index [expr {$x / $column}]
      set key [expr {$index % 2 ? -$y : $y}]
      lappend keyed [list $inst $index $key $x]
    }
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set order [lmap flop $keyed {lindex $flop 0}]
    set mean_y [expr {([tcl::mathop::+ {*}$ys]) / double([llength $ys])}]
    lappend chains [list $domain $mean_y $order]
  }
}

# Match chains to ports
# Where the scan pins are already placed, chains go to the pins nearest in
# height. Otherwise chain i is simply the i-th from the south.
set pin_keys {}
set placed 0
for {set i 0} {$i < $chain_count} {incr i} {
  set height 0
  foreach port [list scan_in\[$i\] scan_out\[$i\]] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "scan stitch: port $port not found"
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin ne "" && [$bpin getPlacementStatus] ni {NONE UNPLACED}} {
      incr placed
      set height [expr {$height + [[$bterm getBBox] yCenter]}]
    }
  }
  lappend pin_keys [list $i $height]
}
if {$placed == 2 * $chain_count} {
  set pin_keys [lsort -integer -index 1 $pin_keys]
}
set chains [lsort -real -index 1 $chains]

# Remove the tie on a scan output
# The RTL drives scan_out with a constant, through buffers that synthesis or
# repair may have added. Each cell of that cone that then drives nothing is
# removed. A cone that holds anything but ties, buffers and inverters stops
# the stitch, because the port was then in use.
proc scan_drop_constant {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && $net ne ""} {
    set driver [scan_driver $net]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$driver ne ""} {
      incr loads -1
    }
    if {$loads > 0} {
      return
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIEHI|TIELO|BUF|INV|HB)} $master]} {
      error "scan stitch: [$bterm getName] is driven by [$inst getName] ($master), not by a constant"
    }
    set net ""
    set input [$inst findITerm A]
    if {$input ne "NULL" && $input ne ""} {
      set net [$input getNet]
    }
    odb::dbInst_destroy $inst
  }
}

# Connect
set scan_en [[$block findBTerm scan_en] getNet]
set map_lines {}
set lengths {}
foreach chain $chains pin $pin_keys {
  lassign $chain domain mean_y order
  set i [lindex $pin 0]

  set in_term [$block findBTerm scan_in\[$i\]]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$i\]]
    $in_term connect $net
  }
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    set se [$inst findITerm SE]
    $si disconnect
    $si connect $net
    $se disconnect
    $se connect $scan_en
    lappend map_lines "$i $position [string map {\\\[ \[ \\\] \]} [$inst getName]]"
    incr position
    set net [[$inst findITerm QN] getNet]
  }

  set out_term [$block findBTerm scan_out\[$i\]]
  scan_drop_constant $out_term
  if {[llength [$net getBTerms]] > 0} {
    error "scan stitch: the last flop of chain $i, [$inst getName], already drives a port"
  }
  $out_term connect $net
  lappend lengths $i [llength $order] $domain
}

# Report
set lengths [lsort -integer -index 0 -stride 3 $lengths]
foreach {i length domain} $lengths {
  puts [format "scan stitch: chain %2d  %-7s %5d flops" $i $domain $length]
}
dict for {domain flops} $domains {
  puts [format "scan stitch: %-7s %6d flops in %d chains" $domain [llength $flops] [dict get $shares $domain]]
}

# Chain map for the shift simulation
set map_file [file join $::env(RESULTS) scan_chains.map]
set stream [open $map_file w]
puts $stream "# Generated by flow/lib/scan_stitch.tcl: chain, position from scan_in, instance as named in the netlist"
foreach {i length domain} $lengths {
  puts $stream "# chain $i $domain $length"
}
puts $stream [join $map_lines \n]
close $stream
puts "scan stitch: chain map written to $map_file"

# Spare cell clusters over the logic area, fixed before the first global placement

set layout [ord::get_db_block]
set db [ord::get_db]
set core [$layout getCoreArea]

# Masters
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL" || $tie_master eq ""} {
    error "spares: no master $spare_tie"
}
set masters [list $tie_master]
foreach name $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        error "spares: no master $name"
    }
    lappend masters $master
}
set cluster_width [tcl::mathop::+ {*}[lmap master $masters {$master getWidth}]]

# Macros and bank row
set macros {}
set banks {}
set cells 0
foreach inst [$layout getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        if {[$master getName] eq $bank_master} {
            lappend banks [list [[$inst getBBox] xMin] $inst]
        }
    } elseif {[$master getName] ne $tap_cell} {
        incr cells
    }
}
if {[llength $banks] == 0} {
    error "spares: no instance of $bank_master"
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set halo [$layout micronsToDbu $macro_halo]
set strip_bottom [expr {[tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMax}]] + $halo}]

# Logic areas
# The readout strip lies above the bank row, and each bank pair has a channel between its two
# banks. The side columns are the floorplan's regions, taken below the strip.
set areas [list [list strip [$core xMin] $strip_bottom [$core xMax] [$core yMax]]]
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
    set x0 [expr {[[$west getBBox] xMax] + $halo}]
    set x1 [expr {[[$east getBBox] xMin] - $halo}]
    if {$x1 > $x0} {
        lappend areas [list channel $x0 [$core yMin] $x1 $strip_bottom]
    }
}
foreach region [$layout getRegions] {
    foreach box [$region getBoundaries] {
        lappend areas [list column [$box xMin] [expr {max([$box yMin], [$core yMin])}] \
            [$box xMax] [expr {min([$box yMax], $strip_bottom)}]]
    }
}

# Grid points
# Columns stand about a pitch apart, and the rows share out the area's clusters among them.
set pitch [$layout micronsToDbu $spare_pitch]
set points {}
foreach area $areas {
    lassign $area kind x0 y0 x1 y1
    set width [expr {double($x1 - $x0)}]
    set height [expr {double($y1 - $y0)}]
    if {$width <= 0 || $height <= 0} {
        continue
    }
    set columns [expr {max(1, round($width / $pitch))}]
    set rows [expr {max(1, round($width * $height / $pitch / $pitch / $columns))}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            lappend points [list $kind \
                [expr {round($x0 + ($column + 0.5) * $width / $columns)}] \
                [expr {round($y0 + ($row + 0.5) * $height / $rows)}]]
        }
    }
}

# Obstacles
# Macros with their halo and margin and the hard placement blockages cover whole stretches of
# rows. Fixed cells, the taps so far, are kept per row.
set keep_out [$layout micronsToDbu [expr {$macro_halo + $spare_macro_margin}]]
set blocked {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
                         [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}
foreach blockage [$layout getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set row_height [[[lindex [$layout getRows] 0] getSite] getHeight]
set taken [dict create]
foreach inst [$layout getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}
set rows_at [dict create]
foreach row [$layout getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
set row_bottoms [lsort -integer [dict keys $rows_at]]

# Clusters
# Each cluster takes the free stretch of row nearest its grid point, within half a pitch up or
# down, on the sites of that row and in its orientation.
set reach [expr {$pitch / 2}]
set clock_net [[$layout findBTerm $spare_clock] getNet]
set scan_en [[$layout findBTerm scan_en] getNet]
set list_lines {}
set counts [dict create strip 0 channel 0 column 0]
set clusters 0
# Flops on the AXI clock
# A grade may give the clusters nearest a point beside the register port one more flop each, on
# the AXI clock.
set axi_points {}
if {[info exists spare_axi_flops]} {
    lassign $spare_axi_point axi_x axi_y
    set axi_x [$layout micronsToDbu $axi_x]
    set axi_y [$layout micronsToDbu $axi_y]
    set order [lsort -integer -index 1 [lmap point $points {
        list $point [expr {abs([lindex $point 1] - $axi_x) + abs([lindex $point 2] - $axi_y)}]}]]
    set axi_points [lmap entry [lrange $order 0 [expr {$spare_axi_flops - 1}]] {lindex $entry 0}]
    set axi_master [$db findMaster $spare_axi_master]
    set axi_net [[$layout findBTerm $spare_axi_clock] getNet]
}

foreach point $points {
    lassign $point kind x y
    set cluster_masters $masters
    if {$point in $axi_points} {
        lappend cluster_masters $axi_master
    }
    set cluster_width [tcl::mathop::+ {*}[lmap master $cluster_masters {$master getWidth}]]
    set target [expr {$x - $cluster_width / 2}]
    set best {}
    foreach bottom $row_bottoms {
        set distance [expr {abs($bottom + $row_height / 2 - $y)}]
        if {$distance > $reach || ([llength $best] > 0 && $distance >= [lindex $best 0])} {
            continue
        }
        set spans {}
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$y0 < $bottom + $row_height && $y1 > $bottom} {
                lappend spans [list $x0 $x1]
            }
        }
        if {[dict exists $taken $bottom]} {
            lappend spans {*}[dict get $taken $bottom]
        }
        set spans [lsort -integer -index 0 $spans]
        foreach row [dict get $rows_at $bottom] {
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set origin [lindex [$row getOrigin] 0]
            set start [$box xMin]
            foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
                lassign $span span_start span_end
                set end [expr {min($span_start, [$box xMax])}]
                set low [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
                set high [expr {$origin + int(floor(double($end - $cluster_width - $origin) / $site)) * $site}]
                if {$low <= $high} {
                    set left [expr {$origin + round(double($target - $origin) / $site) * $site}]
                    set left [expr {min(max($left, $low), $high)}]
                    set cost [expr {$distance + abs($left - $target)}]
                    if {[llength $best] == 0 || $cost < [lindex $best 0]} {
                        set best [list $cost $left $bottom $row]
                    }
                }
                set start [expr {max($start, $span_end)}]
            }
        }
    }
    if {[llength $best] == 0} {
        error [format "spares: no free stretch of %.3f um within %.1f um of (%.3f, %.3f)" \
            [$layout dbuToMicrons $cluster_width] [$layout dbuToMicrons $reach] \
            [$layout dbuToMicrons $x] [$layout dbuToMicrons $y]]
    }
    lassign $best - left bottom row

    # Cells and ties
    # The flop keeps its clock and scan enable on their nets and gets an output net, so that the
    # scan stitch can pass through it. Every other input goes to the cluster's tie. The flop is
    # left out of dont_touch, because the tree builder refuses to connect a dont_touch register.
    set cluster spare_$clusters
    set low [odb::dbNet_create $layout ${cluster}_low]
    set index 0
    foreach master $cluster_masters {
        set name [expr {$master eq $tie_master ? "${cluster}_tie" : "${cluster}_$index"}]
        set inst [odb::dbInst_create $layout $master $name]
        set flop 0
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$master eq $tie_master && [$iterm isOutputSignal]} {
                $iterm connect $low
            } elseif {$pin eq "QN"} {
                $iterm connect [odb::dbNet_create $layout ${name}_qn]
            } elseif {$pin eq "CLK" && $index == [llength $masters] - 1} {
                $iterm connect $axi_net
                set flop 1
            } elseif {$pin eq "CLK"} {
                $iterm connect $clock_net
                set flop 1
            } elseif {$pin eq "SE"} {
                $iterm connect $scan_en
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch [expr {!$flop}]
        lappend list_lines [format "%s %s %s %.3f %.3f" $cluster $name [$master getName] \
            [$layout dbuToMicrons $left] [$layout dbuToMicrons $bottom]]
        dict lappend taken $bottom [list $left [expr {$left + [$master getWidth]}]]
        set left [expr {$left + [$master getWidth]}]
        if {$master ne $tie_master} {
            incr index
        }
    }
    dict incr counts $kind
    incr clusters
}
global_connect

# List and summary
set stream [open $results/spare_cells.txt w]
puts $stream "# Generated by flow/lib/spares.tcl: cluster, instance, master, x and y of the lower left corner in um"
puts $stream [join $list_lines \n]
close $stream
set spares [llength $list_lines]
puts [format "spares: %d cells in %d clusters, %.2f%% of the %d cells of the netlist: strip %d, channels %d, side columns %d" \
    $spares $clusters [expr {100.0 * $spares / $cells}] $cells \
    [dict get $counts strip] [dict get $counts channel] [dict get $counts column]]

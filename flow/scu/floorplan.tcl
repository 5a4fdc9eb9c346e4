# Hessite-SCU floorplan: the bank row on the south edge and the readout strip above it

set layout [ord::get_db_block]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Areas from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$layout getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Banks by master, ordered by bank number
# A bank's name holds its pair and then its group, A 0 or B 1, so bank 6 is
# g_pair[2].u_bank_pair.g_bank[1].u_ram.u_macro.
set banks {}
foreach inst [$layout getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        if {![regexp {\[(\d+)\\?\].*\[(\d+)\\?\]} [$inst getName] -> pair group]} {
            error "cannot tell the bank number of [$inst getName]"
        }
        lappend banks [list [expr {$pair + 4 * $group}] $inst]
    }
}
if {[llength $banks] != 8} {
    error "expected 8 instances of $bank_master, found [llength $banks]"
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]

# Core size
# The outline was frozen at RTL freeze from the routed area at 53% and 1.2:1, so it is given in
# sites and rows and no longer follows the netlist. The bank row and the noise map must still fit.
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set row_width [expr {4 * (2 * $bank_width + $channel_width)}]
if {$core_width < $row_width + 2 * $min_column_width} {
    error [format "core width %.3f um leaves side columns under %.2f um" $core_width $min_column_width]
}
set map [[ord::get_db] findMaster $map_master]
set least_height [expr {$bank_height + 2 * $map_gap + [microns [$map getHeight]]}]
if {$core_height < $least_height} {
    error [format "core height %.3f um is under the %.3f um that the banks and the map need" \
        $core_height $least_height]
}
set column_width [expr {($core_width - $row_width) / 2}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.3f:1), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: side columns %.2f um, readout strip %.2f um" $column_width [expr {$core_height - $bank_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Bank row
# Pair k holds banks k and k+4. The left bank is turned so that its pins face east, and both
# banks are flipped so that the read data leave the channel at its north end.
set bottom $core_margin
for {set pair 0} {$pair < 4} {incr pair} {
    set left [expr {$core_margin + $column_width + $pair * (2 * $bank_width + $channel_width)}]
    set right [expr {$left + $bank_width + $channel_width}]
    place_macro -macro_name [[lindex $banks $pair] getName] -location [list $left $bottom] -orientation R180
    place_macro -macro_name [[lindex $banks [expr {$pair + 4}]] getName] -location [list $right $bottom] -orientation MX
}

# Noise map
# It stands at the west end of the strip above pair 0, with its pins towards the readout.
set map_inst {}
foreach inst [$layout getInsts] {
    if {[[$inst getMaster] getName] eq $map_master} { lappend map_inst $inst }
}
if {[llength $map_inst] != 1} {
    error "expected one instance of $map_master, found [llength $map_inst]"
}
set map_x [expr {$core_margin + $column_width}]
set map_y [expr {$bottom + $bank_height + $map_gap}]
place_macro -macro_name [[lindex $map_inst 0] getName] -location [list $map_x $map_y] -orientation MY

# Keep-outs
# A hard blockage of one halo around every macro, so that no cell sits against a macro edge.
# Rows there are cut by the taps as well.
set core_box [$layout getCoreArea]
foreach inst [concat $banks $map_inst] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max([microns [$core_box xMin]], [microns [$box xMin]] - $macro_halo)}] \
        [expr {max([microns [$core_box yMin]], [microns [$box yMin]] - $macro_halo)}] \
        [expr {min([microns [$core_box xMax]], [microns [$box xMax]] + $macro_halo)}] \
        [expr {min([microns [$core_box yMax]], [microns [$box yMax]] + $macro_halo)}]]
}

# South margin
# The bank row stands on the core's south edge, and the macros block M1 to M4, so the router took
# the 2.16 um margin below them as a channel (133 nets in route-04). The margin is blocked on the
# signal layers, which keeps every wire inside the core and leaves the die edge to the parent.
# The blockage stops 0.108 um short of the core, where the bottom rails and their vias lie.
lassign [split $signal_layers -] first_layer last_layer
set first [[[ord::get_db_tech] findLayer $first_layer] getRoutingLevel]
set last [[[ord::get_db_tech] findLayer $last_layer] getRoutingLevel]
for {set level $first} {$level <= $last} {incr level} {
    odb::dbObstruction_create $layout [[ord::get_db_tech] findRoutingLayer $level] \
        0 0 [$layout micronsToDbu $die_width] [expr {[$core_box yMin] - [$layout micronsToDbu 0.108]}]
}

# Side columns
# Each column is a region that its cells must keep to, while other cells may use it too.
set column_boxes [dict create \
    west_column [list $core_margin [expr {$core_margin + $column_width - $macro_halo}]] \
    east_column [list [expr {$core_margin + $core_width - $column_width + $macro_halo}] \
                      [expr {$core_margin + $core_width}]]]
dict for {name span} $column_boxes {
    set region [odb::dbRegion_create $layout $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$layout micronsToDbu [lindex $span 0]] [$core_box yMin] \
        [$layout micronsToDbu [lindex $span 1]] [$core_box yMax]
    odb::dbGroup_create $region $name
}

# Pins
set strip_bottom [expr {$bottom + $bank_height}]
set middle [expr {$die_width / 2}]
set row_middle [expr {$bottom + $bank_height / 2}]

# Scan pins are spread evenly up the side edges, since the chains are stitched in bands from
# south to north after placement and take the pins nearest in height.
set scan_step [expr {$core_height / 16}]
for {set chain 0} {$chain < 16} {incr chain} {
    set y [expr {$bottom + ($chain + 0.5) * $scan_step}]
    place_pin -pin_name scan_in\[$chain\] -layer $pin_layer_side -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer $pin_layer_side -location [list $die_width $y] -force_to_die_boundary
}

set_io_pin_constraint -pin_names [get_ports {raw_in*}] -region left:$bottom-$strip_bottom
set_io_pin_constraint -pin_names [get_ports {adc_*}] \
    -region left:[expr {$row_middle - 15}]-[expr {$row_middle + 15}]
set_io_pin_constraint -pin_names [get_ports {raw_out*}] -region right:$bottom-$strip_bottom
set_io_pin_constraint -pin_names [get_ports {pk_*}] -region right:$strip_bottom-$die_height
set_io_pin_constraint -pin_names [get_ports {s_axi_*}] \
    -region top:[expr {$middle - 100}]-[expr {$middle + 100}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n axi_clk axi_rst_n scan_en}] \
    -region top:[expr {$middle - 10}]-[expr {$middle + 10}]
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_top

# Pins of an earlier layout
# A grade that takes the same site in the chip puts every signal pin exactly where the table has
# it, shape and layer included, and stops on a port that the table lacks or names wrongly.
if {[info exists pin_table]} {
    set table [open $pin_table]
    set placed [dict create]
    foreach line [split [read $table] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name layer_name x_min y_min x_max y_max status
        set bterm [$layout findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: pin table names $name, which is no port"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] $x_min $y_min $x_max $y_max
        $bpin setPlacementStatus $status
        dict set placed $name 1
    }
    close $table
    foreach bterm [$layout getBTerms] {
        if {![[$bterm getNet] isSpecial] && ![dict exists $placed [$bterm getName]]} {
            error "floorplan: pin table has no entry for [$bterm getName]"
        }
    }
    puts "floorplan: [dict size $placed] pins placed from $pin_table"
}

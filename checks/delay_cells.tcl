# Delay cells of a routed layout: where they stand (readout strip, channels, side columns) and the
# worst slew at their pins at SS on the layout's parasitics, in the constraints' unit (ps)

source flow/$::env(BLOCK)/setup.tcl
set_thread_count $threads
foreach lib $slow_libs {
    read_liberty $lib
}
source checks/load_design.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
source flow/lib/flow_checks.tcl
read_constraints_strictly $sdc_func

# Bank row and channels, as the spares see them
set layout [ord::get_db_block]
set banks {}
foreach inst [$layout getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend banks [list [[$inst getBBox] xMin] $inst]
    }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set strip_bottom [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMax}]]
set west [[[lindex $banks 0] getBBox] xMin]
set east [[[lindex $banks end] getBBox] xMax]

set counts [dict create strip 0 channel 0 column 0]
set masters [dict create]
set worst 0.0
set worst_pin ""
foreach inst [$layout getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match HB*xp67_* $master]} {
        continue
    }
    dict incr masters $master
    set box [$inst getBBox]
    if {[$box yMin] >= $strip_bottom} {
        dict incr counts strip
    } elseif {[$box xMax] <= $west || [$box xMin] >= $east} {
        dict incr counts column
    } else {
        dict incr counts channel
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "delay cells: %d (strip %d, channels %d, side columns %d); %s" $total [dict get $counts strip] \
    [dict get $counts channel] [dict get $counts column] [join [lmap {name count} $masters {format "%s %d" $name $count}] ", "]]
puts [format "delay cells: worst slew at SS %.1f ps at %s" $worst $worst_pin]
if {$total == 0} {
    puts "FAIL delay cells: none in the layout"
    exit 1
}
if {$worst > $::env(SLEW_LIMIT_PS)} {
    puts [format "FAIL delay cells: slew %.1f ps over %s ps" $worst $::env(SLEW_LIMIT_PS)]
    exit 1
}
puts "PASS delay cells"

# Power of a layout at TT with the activity of a gate-level run, by instance

proc fail {message} {
    puts "FAIL power $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Inputs
set design_db [setting POWER_DB ""]
set activity [setting POWER_ACTIVITY ""]
set out [setting POWER_OUT ""]
set scope [setting POWER_SCOPE scu_tb/dut]
set parasitics [setting POWER_PARASITICS global_route]
if {$out eq ""} {
    fail "POWER_OUT is not set"
}
file mkdir $out
file delete $out/instances.tsv $out/summary.txt
foreach input [list $design_db $activity] {
    if {$input eq "" || ![file readable $input]} {
        fail "cannot read '$input' (POWER_DB, POWER_ACTIVITY)"
    }
}

source flow/$::env(BLOCK)/setup.tcl

# Typical libraries
# The flow's list holds the slow views of LVT and SLVT and the macros' only views. RVT is read as
# well, so that any cell of the layout finds its view.
set typical_libs {}
foreach lib $slow_libs {
    set lib [string map {_SS_ _TT_} $lib]
    lappend typical_libs $lib
    if {[string match *_LVT_TT_* $lib]} {
        lappend typical_libs [string map {_LVT_ _RVT_} $lib]
    }
}
foreach lib $typical_libs {
    if {![file readable $lib]} {
        fail "cannot read $lib"
    }
    read_liberty $lib
}

# Design and clocks
if {[catch {read_db $design_db} result] || [ord::get_db_block] eq "NULL"} {
    fail "cannot read $design_db: $result"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_func} result]} {
    fail "cannot read $sdc_func: $result"
}

# Wires as the flow sets them
source $platform/setRC.tcl
foreach {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer
if {[setting ROUTER_HOOKS ""] ne ""} {
    source $::env(ROUTER_HOOKS)
}
if {[info procs router_wires] ne ""} {
    router_wires
}

# Parasitics
# A database without a global route stops here rather than fall back to placement estimates.
switch -- $parasitics {
    global_route {
        set status [catch {estimate_parasitics -global_routing} result]
    }
    placement {
        set status [catch {estimate_parasitics -placement} result]
    }
    default {
        set status [catch {read_spef $parasitics} result]
    }
}
if {$status} {
    fail "no parasitics from $parasitics: $result"
}

# Activity
switch -- [file extension $activity] {
    .saif {
        set status [catch {read_saif -scope $scope $activity} result]
    }
    .vcd {
        set status [catch {read_vcd -scope $scope $activity} result]
    }
    default {
        set status 1
        set result "neither .saif nor .vcd"
    }
}
if {$status} {
    fail "cannot read the activity $activity: $result"
}

# Instances
# Taps, fill and decaps have no Liberty view and no signal pin, so they are left out of the table.
set scene [sta::cmd_scene]
set table [open $out/instances.tsv.part w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
array set sums {internal 0.0 switching 0.0 leakage 0.0 total 0.0 macro 0.0}
set instances 0
set pins 0
set annotated 0
set unlinked {}
foreach instance [get_cells *] {
    set cell [get_property $instance ref_name]
    set signal_pins {}
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[get_property $pin direction] in {input output bidirect tristate}
            && [llength [get_nets -quiet -of_objects $pin]] > 0} {
            lappend signal_pins $pin
        }
    }
    if {[$instance liberty_cell] eq "NULL"} {
        if {[llength $signal_pins] > 0} {
            lappend unlinked $cell
        }
        continue
    }
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $table [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" $name $cell $internal $switching $leakage $total]
    incr instances
    foreach kind {internal switching leakage total} {
        set sums($kind) [expr {$sums($kind) + [set $kind]}]
    }
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
        set sums(macro) [expr {$sums(macro) + $total}]
    }

    # Only activity read from the file counts. Pins on the clock nets ahead of the gates take the
    # clock's own activity instead, and the outputs of unused spare cells a propagated one.
    foreach pin $signal_pins {
        incr pins
        if {[lindex [get_property $pin activity] 2] in {saif vcd}} {
            incr annotated
        }
    }
}
close $table
if {[llength $unlinked] > 0 || $instances == 0 || $pins == 0} {
    file delete $out/instances.tsv.part
}
if {[llength $unlinked] > 0} {
    fail "[llength $unlinked] instances with signal pins have no Liberty view, such as [lsort -unique $unlinked]"
}
if {$instances == 0 || $pins == 0} {
    fail "no instance or pin in $design_db"
}

# Summary
set min_annotated 0.90
set share [expr {double($annotated) / $pins}]
set summary [open $out/summary.txt w]
puts $summary "# Written by checks/grt_power.tcl"
puts $summary [format "%-16s %s" database $design_db]
puts $summary [format "%-16s %s" parasitics $parasitics]
puts $summary [format "%-16s %s (scope %s)" activity $activity $scope]
puts $summary [format "%-16s %d" instances $instances]
puts $summary [format "%-16s %.3f" total_mw [expr {$sums(total) * 1e3}]]
puts $summary [format "%-16s %.3f" macro_mw [expr {$sums(macro) * 1e3}]]
puts $summary [format "%-16s %.3f" logic_mw [expr {($sums(total) - $sums(macro)) * 1e3}]]
puts $summary [format "%-16s %.3f" internal_mw [expr {$sums(internal) * 1e3}]]
puts $summary [format "%-16s %.3f" switching_mw [expr {$sums(switching) * 1e3}]]
puts $summary [format "%-16s %.3f" leakage_mw [expr {$sums(leakage) * 1e3}]]
puts $summary [format "%-16s %d of %d (%.1f%%)" pins_annotated $annotated $pins [expr {100 * $share}]]
if {$share < $min_annotated} {
    set message [format "%d of %d pins (%.1f%%) take their activity from %s with scope %s, at least %.0f%% must" \
        $annotated $pins [expr {100 * $share}] $activity $scope [expr {100 * $min_annotated}]]
    puts $summary [format "%-16s FAIL %s" result $message]
    close $summary
    file delete $out/instances.tsv.part
    fail $message
}
puts $summary [format "%-16s pass" result]
close $summary
file rename -force $out/instances.tsv.part $out/instances.tsv
puts [format "PASS power %.3f mW, macros %.3f mW, %.1f%% of pins annotated, %s" \
    [expr {$sums(total) * 1e3}] [expr {$sums(macro) * 1e3}] [expr {100 * $share}] $out]

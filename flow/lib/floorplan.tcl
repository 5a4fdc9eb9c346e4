# Outline, macros and pins, routing layers, taps and scan flops

source flow/$top/floorplan.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps
# Endcaps are taps as well, so every short row in a channel or beside the noise map gets one at
# each end.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops
source flow/lib/scan_swap.tcl

# Region members
# They join their groups only now, because the scan swap rebuilds every flop.
set layout [ord::get_db_block]
dict for {name patterns} $region_cells {
    set group [[$layout findRegion $name] getGroups]
    set count 0
    foreach inst [$layout getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "floorplan: $count cells kept to the $name"
}

report_design_area > $reports/floorplan_area.rpt

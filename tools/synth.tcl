# Synthesis of the block with gatesyn, run by make (tools/tools.mk)

set block $::env(BLOCK)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries
# LVT comes first and gives the flops and the units. SLVT is there for logic on late paths.
foreach vt {L SL} {
    set flavour [dict get {L LVT SL SLVT} $vt]
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells barred
# Only DFFHQNx1 to x3 have a scan twin (SDFH), so every other flop and latch stays out. Scan flops
# come in after the floorplan. The fractional drives are left out as in the platform, for their
# crowded pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
              DFF*_ASAP7_75t_SL TIE*_ASAP7_75t_SL}

# Registers keep their names and polarity for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set sources {}
set includes {}
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] \n] {
    set line [string trim [regsub {(//|#).*} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes -include [string trimright $folder +]
    } else {
        lappend sources $line
    }
}
close $list_file
read_rtl -top $block -parameter SMOOTH_TAPS=$::env(SMOOTH_TAPS) {*}$includes {*}$sources
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -stages $out/stages

# Reports
report_results > $out/synth_results.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
report_cell_usage > $out/synth_cells.rpt

# Cell counts as the sign-off counts them, buffers and ties aside
set counts [dict create total 0 buffers 0 ties 0 macros 0 flops 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    }
    if {[string match DFF* $master]} { dict incr counts flops }
    if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
}
set logic [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $out/synth_counts.txt w]
puts $report "smooth_taps [set ::env(SMOOTH_TAPS)]"
puts $report "cells [dict get $counts total]"
puts $report "logic_cells $logic"
puts $report "buffers [dict get $counts buffers]"
puts $report "ties [dict get $counts ties]"
puts $report "macros [dict get $counts macros]"
puts $report "flops [dict get $counts flops]"
puts $report "slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts total]}]]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
close $report

write_netlist $out/synth.v

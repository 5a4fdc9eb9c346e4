# Hessite-SCU settings, by stage of the flow

# Kit
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set bank_master fakeram7_2048x39
set map_master fakeregfile_128x64
set macro_lefs [list $platform/lef/$bank_master.lef $platform/lef/$map_master.lef]

# Slow corner, the macros' typical views last
set lib_dir $platform/lib/NLDM
set slow_libs {}
foreach flavour {LVT SLVT} {
    lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/$bank_master.lib $lib_dir/$map_master.lib

# Fast corner, loaded from the clock tree on for hold
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set sdc_set $::env(SDC_SET)
set sdc_func constraints/${sdc_set}_func.sdc
set sdc_shift constraints/${sdc_set}_shift.sdc

# Cells kept out of repair
# Flops stay LVT and keep their scan twins; fractional drives crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL*
              DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL TIE*_ASAP7_75t_SL}

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_sites 5048
set core_rows 842
set core_margin 2.16
set channel_width 20.0
set min_column_width 10.0
set map_gap 8.1

# The raw bus keeps stage 1 in the west column and stage 2 in the east one, so that it crosses the
# bank row once. The ADC input registers join stage 1, and the stream's registers join stage 2
# under the peak stream pins.
set region_cells {
    west_column {u_raw_pipe.raw_west* u_adc_in.*}
    east_column {u_raw_pipe.raw_out* u_peak_out.*}
}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 1.0

# Pins
set pin_layer_side M4
set pin_layer_top M5

# Routing
# Global routing keeps a quarter of each layer's tracks free for the detailed router.
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Power grid
# M7 to M9 follow straps that passed the kit's deck. The vias are spread because pdngen's default
# arrays break the V6 and V8 spacing rules. The noise map draws its current through a single
# pair of core straps, so it gets M5 straps of its own at a fifth of the core pitch.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set map_m5_pitch 1.08
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 1.6
set mesh_pitch 21.6
set m7_cut_pitch {0.34 0.08}
set m9_cut_pitch 0.114

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# Parasitics
# Routed timing is read from the OpenROAD extractor, as at sign-off. The router's own extraction
# read the 200 worst hold ends within 1.1 ps of sign-off's, but long nets up to 13 ps apart and the
# worst setup ends 10 ps apart. Cut resistances in ohms, V9 as V8.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Placement
set place_density 0.60
set threads $::env(THREADS)

# Clock tree and timing repair
# The platform prices clock wires at 51 ohm/um, while the trunks run on M5 at 19.
set clock_wire_layer M5
# Hold is repaired to 2 ps, because the router's own extraction reads the worst hold ends within
# 1.1 ps of sign-off's (route-05) and the ECO stage mends any end that still fails on sign-off's
# parasitics.
set hold_margin 2
set routed_hold_margin 2

# Grade
# A speed grade other than the first overrides the settings above in a file of its own.
if {$::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}

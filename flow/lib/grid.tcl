# Power grid: M1 and M2 rails, straps down to the macros' M4 pins, and a mesh on M8 and M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 2.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 4.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 8.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m9_cut_pitch

# Macros
# Their supply pins are M4 stripes across the whole macro, which the M5 straps cross.
define_pdn_grid -name map -voltage_domains CORE -macro -cells $map_master -halo $macro_halo
add_pdn_stripe -grid map -layer M5 -width $m5_width -pitch $map_m5_pitch -offset 0.5
add_pdn_connect -grid map -layers {M4 M5}
add_pdn_connect -grid map -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Spare cells, global placement, scan chains by location, and a second pass with the chains in

# A grade whose settings list spare cells gets them fixed in place first, so that the placer works
# around them and the stitch and the tree builder take their flops like any other.
if {[info exists spare_cells]} {
    source flow/lib/spares.tcl
}

global_placement -timing_driven -density $place_density

# Scan chains
set ::env(SCAN_CHAIN_MAP) $results/scan_chains.map
source flow/lib/scan_stitch.tcl

global_placement -incremental -timing_driven -density $place_density

# Side columns
# The columns only steer the global placer. Legalisation keeps every cell that is not a member out
# of a region's rows, which pushed the raw bus's port and hold buffers across the outer banks, so
# the regions go once their registers stand in the columns.
foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# Global placement, scan chains by location, and a second pass with the chains in

global_placement -timing_driven -density $place_density

# Scan chains
set ::env(SCAN_CHAIN_MAP) $results/scan_chains.map
source flow/lib/scan_stitch.tcl

global_placement -incremental -timing_driven -density $place_density

# Release 1.2 ECO settings

# Patch
# The registers and clock gates whose next state the RTL change touches. The counter and its lane
# count are new registers and are found without a name. The read data take the new word, and the
# read error, arready, write ready and both payload gates follow the new core-owned address.
set clip_endpoints {
    u_axi_regs.rdata_q*
    u_axi_regs.read_slverr_q*
    u_axi_regs.arready_q*
    u_axi_regs.write_ready_q*
    u_axi_regs.u_read_data_gate.*
    u_axi_regs.u_write_payload_gate.*
}
set clip_prefix eco12_

# New registers take the scan twin of the flop that synthesis chose.
set clip_scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement
# A new cell starts at the mean of the pins that it connects to, found again for a few rounds so
# that cells joined only to new cells settle between their neighbours. The legalizer then takes
# the nearest free site.
set clip_place_rounds 20

# Clock
# A leaf net of the tree takes at most this many new registers, so that its load and the skew to
# its other sinks stay close to what the tree builder gave.
set clip_leaf_sinks 3

# Spare cells
# One cluster a grid point, about 1% of the cell count over the logic area in all. The columns
# stand half a bank pair apart and one runs down the middle of each pair's channel, so that every
# channel gets a column and the strip above the banks gets two columns a pair. A grid point within
# the margin of a macro's halo has no cluster. The kit has no 2:1 mux, so AO22 stands in for it
# (with one of the inverters on the select). The flip-flop has its clock and data tied low, like
# every other input.
set spare_columns_per_pair 2
set spare_pitch_y 32.4
set spare_macro_margin 4.0
set spare_cells {
    INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L BUFx2_ASAP7_75t_L AO22x1_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

# Timing repair on the extracted ECO layout
# Hold to 1 ps as in the 1.0 ECO stage. Setup is mended to 20 ps, because the new counter's carry
# path ends the ECO as the worst setup path and its wires are only estimated when the cells are
# chosen. Hold is mended by a buffer at the failing pin, one a round.
set clip_setup_margin 20
set clip_hold_margin 1
set clip_hold_buffer BUFx2_ASAP7_75t_L
set clip_rounds 4

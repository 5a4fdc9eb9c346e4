# Hessite-SCU settings of the 900 MHz grade, over those of setup.tcl

# Pins
# The grade takes the site of release 1.2 in the chip, so its pins come from that layout.
set pin_table flow/scu/pins_release12.txt

# Spares
# Clusters of ten cells for metal-only changes, about 1% of the cells, fixed before global
# placement over the readout strip, the channels and the side columns. Each area gets one cluster
# for every pitch squared of its own area, so a channel, narrower than the pitch, gets a single
# column of them. A cluster keeps the margin clear of every macro halo, where the pin registers and
# the macro hold buffers go. The kit has no 2:1 mux, so AO22 stands in for one with an inverter on
# the select. The flop is a scan flop on the clock port, which joins a chain and a clock leaf like
# every other register.
set spare_cells {
    INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L BUFx2_ASAP7_75t_L AO22x1_ASAP7_75t_L
    SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_clock clk
set spare_pitch 30.0
set spare_macro_margin 4.0

# Clock tree
# Each macro is clocked up to this lead (ps, fast corner) ahead of the registers that drive its
# pins, which covers most of its 50 ps of input hold. The branches behind the pair gates give the
# banks less than this, because a climb may not delay the registers' own branch.
set macro_clock_lead 40

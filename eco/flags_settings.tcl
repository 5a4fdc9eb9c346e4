# Release 2.1 ECO settings: the run-quality flags, built in metal from the spares of release 2.0

# Spare cells by function
# Each cluster holds, by index: 0 and 1 INVx1, 2 NAND2x1, 3 NOR2x1, 4 AOI21x1, 5 OAI21x1,
# 6 BUFx2, 7 AO22x1, 8 SDFHx1, and a TIELOx1 that holds every other input low.
set flag_spare_masters {
    0 INVx1_ASAP7_75t_L 1 INVx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L
    4 AOI21x1_ASAP7_75t_L 5 OAI21x1_ASAP7_75t_L 6 BUFx2_ASAP7_75t_L 7 AO22x1_ASAP7_75t_L
    8 SDFHx1_ASAP7_75t_L
}

# Connections
# One line a pin: instance, pin, net. A net that the layout lacks is made. Each pin leaves the net
# that it was on, and a net left with a driver alone is removed with its wire.
#
# CLIPPED is spare_2, next to the run controller. Its flop is on a scan chain and a leaf of clk
# already, so only D changes. The flop has QN alone, so the next state is built from inverted
# inputs: clear when the counters clear (net1759 is the inverted clear of the status bits), else
# set by any nonzero bit of the clip increment or held.
#   any01 = acc0 | acc1, none = ~(any01 | acc2), set = ~(none & ~clipped), next = ~clear & set
# The AOI21's B and the AO22's B inputs stay on the cluster's tie-low.
#
# STATUS bit 9 is spare_3, by the read multiplexer. Its select is rebuilt from the two halves of
# the word decode, because the decoded net climbs to M6. The new term goes in ahead of the inverter
# that drives the hold buffers of rdata bit 9, so it passes through them.
#   bit9 = ~((sel_n | clipped_n) & old_n) = old | (sel & clipped)
#
# The flags reach the east pins through one spare BUFx2 each in the strip. CLIPPED's wire to its
# repeater is the longest (150 um), which an inverter alone drove at 362 ps of slew at SS, over
# the 320 ps limit, so its cluster's BUFx2 drives it. Their pins already have
# port buffers, which release 2.0 drove from tie cells, so the buffers take the flags instead.
# FORMAT is a spare inverter on the tie cell that held pk_tdata[120] low, which would otherwise be
# left with nothing to drive.
set flag_connections {
    spare_2_2  A   _00318_
    spare_2_2  B   _00319_
    spare_2_2  Y   eco21_clip_any01
    spare_2_3  A   eco21_clip_any01
    spare_2_3  B   _08738_
    spare_2_3  Y   eco21_clip_none
    spare_2_4  A1  eco21_clip_none
    spare_2_4  A2  spare_2_8_qn
    spare_2_4  Y   eco21_clip_set
    spare_2_7  A1  net1759
    spare_2_7  A2  eco21_clip_set
    spare_2_7  Y   eco21_clip_next
    spare_2_8  D   eco21_clip_next
    spare_2_0  A   spare_2_8_qn
    spare_2_0  Y   eco21_flag_clipped
    spare_2_1  A   _06652_
    spare_2_1  Y   eco21_flag_short

    spare_3_2  A   _08058_
    spare_3_2  B   _08059_
    spare_3_2  Y   eco21_status_sel_n
    spare_3_5  A1  eco21_status_sel_n
    spare_3_5  A2  spare_2_8_qn
    spare_3_5  B   _08611_
    spare_3_5  Y   eco21_status_bit9
    spare_3_0  A   eco21_status_bit9
    spare_3_0  Y   eco21_status_bit9_n
    _29936_    A   eco21_status_bit9_n
    spare_3_1  A   _06655_
    spare_3_1  Y   eco21_flag_framing

    spare_6_6  A   _27908_
    spare_6_6  Y   eco21_pin_stopped
    _47295_    A   eco21_pin_stopped
    spare_8_6  A   eco21_flag_short
    spare_8_6  Y   eco21_pin_short
    _47293_    A   eco21_pin_short
    spare_10_6 A   eco21_flag_framing
    spare_10_6 Y   eco21_pin_framing
    _47294_    A   eco21_pin_framing
    spare_2_6  A   eco21_flag_clipped
    spare_2_6  Y   eco21_strip_clipped
    spare_12_6 A   eco21_strip_clipped
    spare_12_6 Y   eco21_pin_clipped
    _47296_    A   eco21_pin_clipped
    spare_16_0 A   net5081
    spare_16_0 Y   eco21_pin_format
    _47297_    A   eco21_pin_format
}

# What each spare does, for the run record
set flag_spare_roles {
    spare_2_8  "CLIPPED register"
    spare_2_2  "CLIPPED next state: acc0 | acc1"
    spare_2_3  "CLIPPED next state: no clip in the increment"
    spare_2_4  "CLIPPED next state: set (B on tie-low)"
    spare_2_7  "CLIPPED next state: cleared with the status bits (B1, B2 on tie-low)"
    spare_2_0  "CLIPPED true value"
    spare_2_1  "SHORT true value"
    spare_2_6  "CLIPPED driver of the strip wire"
    spare_3_2  "STATUS select"
    spare_3_5  "rdata bit 9 with CLIPPED"
    spare_3_0  "rdata bit 9, inverted for the old driver"
    spare_3_1  "FRAMING true value"
    spare_6_6  "STOPPED repeater to pk_tdata[122]"
    spare_8_6  "SHORT repeater to pk_tdata[120]"
    spare_10_6 "FRAMING repeater to pk_tdata[121]"
    spare_12_6 "CLIPPED repeater to pk_tdata[123]"
    spare_16_0 "FORMAT constant 1 to pk_tdata[124], on the tie cell freed from pk_tdata[120]"
}

# Routing
# The new wires stay on M2 to M5 with their vias, so that V5 and every layer above keep the
# masks of release 2.0. Every net that the change does not touch keeps its wires.
#
# Two nets that gain a load climb to M6 in 2.0: the clip increment's bits 0 and 1, which cross from
# the ADC input registers to the counter. The router redraws a whole net when it gains a pin, so
# these keep their wires and the new pins join them by a branch drawn to the old load pin named
# here, in the scratch session as a net of its own.
set flag_branches {
    _00318_ {_30262_ B}
    _00319_ {_30060_ B}
}
set flag_bottom_layer M2
set flag_top_layer M5

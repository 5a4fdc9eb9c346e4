# Hessite-SCU ECO settings, read by the ECO stage on the routed database

# Targets
# The ECO works to the sign-off limits on the parasitics that sign-off extracts. Its session loads
# both corners, which reads port paths up to 0.65 ps better than sign-off's sessions of one corner
# each (route-05), so hold gets 1 ps.
set eco_setup_margin 0
if {[info exists grade_eco_setup_margin]} {
    set eco_setup_margin $grade_eco_setup_margin
}
set eco_hold_margin 1
if {[info exists grade_eco_hold_margin]} {
    set eco_hold_margin $grade_eco_hold_margin
}

# Cells
# Hold is mended by a buffer in front of the failing pin, placed under it, one per round. At FF
# a BUFx2 added 9 to 16 ps with its short wire, 11 ps on average (eco-01).
set eco_hold_buffer BUFx2_ASAP7_75t_L
set eco_rounds 4

# Release 1.1 ECO settings

# Target
# Hold on the crossing paths is mended to 4 ps on the 1.0 parasitics. The new wires are short but
# not yet extracted when the cells are chosen, and a session with both corners loaded reads port
# paths up to 0.65 ps better than sign-off (route-05).
set skew_hold_margin 4

# Setup on the same endpoints must keep this much after the delay is added.
set skew_setup_margin 50

# Cells
# HB4xp67 is the kit's delay cell and adds about 30 ps at FF, the shortfall of the worst
# endpoints, in one cell. BUFx2 (about 11 ps) takes a small shortfall.
set skew_delay_cell HB4xp67_ASAP7_75t_L
set skew_small_cell BUFx2_ASAP7_75t_L
set skew_small_limit 12
set skew_rounds 3

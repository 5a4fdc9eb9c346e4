# Hessite-SCU settings of release 2.2 of the 900 MHz grade, over those of the grade

source flow/scu/grade_900.tcl

# Spares
# The four clusters nearest the register port get one more flop each, on the AXI clock. The point
# is where the placement of release 2.0 put the register port's flops (their mean, at 42.4 and
# 210.1 um). Each spare flop then joins the nearest leaf that clocks working registers, three at
# most on one leaf, in place of leaves of their own. An ungated leaf within reach comes first.
set spare_axi_flops 4
set spare_axi_point {42.4 210.1}
set spare_axi_master SDFHx1_ASAP7_75t_L
set spare_axi_clock axi_clk
set spare_leaf_join 3
set spare_leaf_reach 30.0

# Clock tree
# The noise map's clock gates drive only the macro's clock pins, about 25 fF with the wire, which
# an ICGx1 passes with 140 ps of slew and 60 ps more delay than a buffer. The tree takes each gate
# with its macro and swaps it for a stronger gate. The buffer ahead of the gate drives only the
# gate: at the root's size it loaded the AXI tree's branch so much that the registers' own branch
# came 3.5 ps later and the climb was taken back.
set macro_gate_cell ICGx5_ASAP7_75t_L
set macro_gate_buffer BUFx4_ASAP7_75t_L

# The noise map's write clock hangs on the AXI tree, which has two levels before the chain that
# balances it against the core tree. Its lead is taken once the chain is in, so that its branch can
# leave the tree inside the chain.
set macro_lead_after_balance 1

# Hold
# Delay cells are allowed for hold repair alone. The don't-use list bars every fractional drive
# (*xp*), for pin access, and the delay cells HB1xp67 to HB4xp67 fell under it with them. A
# crossing endpoint needs 50 to 70 ps, which took five to nine 10 ps buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# On the routed wires the repair pads no end that meets its margin. The margin covers the 5 ps of
# hold that sign-off must find at FF, the 1.2 ps by which the extracted parasitics read the port
# endpoints worse than the router's estimate at the median (g22-01), and the 0.9 ps by which
# sign-off read the worst end below the flow at a margin of 6 ps (g22-02), with 1 ps to spare. The
# ECO on the routed database mends every end below the same margin.
set grt_hold_margin 8
set grade_eco_hold_margin 8

# The repair on the routed wires before the ECO aims at the same margin. Neither repair pads an
# end that meets its margin: at the 2.0 settings the repair at global route padded 1,032 such ends
# (g22-01), and the repair on the routed wires 620 where 4 ends missed (g22-03).
set routed_hold_margin 8
set hold_pad_none 1

# The crossings must keep 15 ps of hold with their clock pins 50 ps apart, which the constraints'
# 58 ps of inter-clock hold uncertainty and the 8 ps margin leave at about 9 ps (g22-03). The
# repairs take 9 ps more at the crossings alone.
set crossing_hold_uncertainty 67

# Setup
# The grade's setup margin at SS is 30 ps, and near-identical runs ended the divider's paths
# between +29.0 and +31.6 ps on the extracted parasitics (g22-02). The ECO on the routed
# database repairs setup to 33 ps there.
set grade_eco_setup_margin 33

# Logic
# SLVT cells whose paths keep more than 100 ps of setup slack go back to LVT on the routed
# database, which changes no wire.
set vt_recover_margin 100

# Static drop
# The worst VDD drop (1.70% in g22-03, goal 1.58%) lay in the south-west corner of the west
# column, under 14 buffers and inverters after the raw bus's first stage, packed into the bottom
# rows where the bank row cuts them off, the farthest corner from the M8 and M9 straps. Padding
# those cells at placement took the drop to 1.16% but moved the whole placement and the clock
# tree's mean arrival 12 ps later (g22-04), so the ECO spreads them instead, with four sites of
# padding on each side, on the routed layout.
set spread_boxes {{10.0 2.16 16.1 4.5} 4}

# Port skew
# A chip times every port from the mean clock arrival, and the goal is 15 ps at SS. The ECO takes
# port registers more than 12 ps late to a larger leaf buffer, and where that buffer is at the
# largest size moves the register to the net ahead of it: in g22-03 a scan chain's last flop
# behind a bank's sum gate and a leaf of the raw bus in the south-west corner were 19.8 and about
# 16 ps late (g22-04).
set port_skew_limit 12

# Sign-off configuration of release 1.1: the 1.0 layout with the crossing paths repaired for 50 ps
# between the clock pins. The limits are the specification's.
include = ["signoff/scu.limits.toml", "signoff/scu.common.toml"]

[files]
synth = "build/flow/scu/synth.v"
def = "build/eco/scu/final.def"
gds = "build/eco/scu/scu.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/scu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/scu_shift.sdc"]

# The ECO only adds delay cells in front of crossing endpoints.
[frozen]
start = "build/flow/scu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]

# No cell of the 1.0 layout moves.
[[goal]]
figure = "cells_moved"
max = 0

# The ECO's size, recorded so that a later run that changes it shows in the record check
[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"

# Sign-off configuration of the scu block at release 1.2: the clipped-sample counter and the spare
# cells added by ECO to the routed 1.1 layout. The limits are the specification's.
include = ["signoff/scu.limits.toml", "signoff/scu.common.toml", "signoff/scu_frozen.toml"]
design = "design.json"

[files]
synth = "build/flow/scu/synth.v"
def = "build/eco12/scu/final.def"
gds = "build/eco12/scu/scu.gds"

# The release 1.1 constraints, with the 50 ps between the clock pins
[[mode]]
name = "func"
sdc = ["eco/constraints/scu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/scu_shift.sdc"]

# No cell of the 1.1 layout moves. The clock tree gains the new registers as sinks.
[frozen]
start = "build/base/eco/scu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 0

# The ECO's size, recorded so that a later run that changes it shows in the record check
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

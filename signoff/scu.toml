# Sign-off configuration of the scu block; the limits are the specification's.
include = ["signoff/scu.limits.toml", "signoff/scu.common.toml"]

[files]
synth = "build/flow/scu/synth.v"
def = "build/flow/scu/final.def"
gds = "build/flow/scu/scu.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_shift.sdc"]

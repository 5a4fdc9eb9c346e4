# Sign-off configuration of the scu block at release 2.0: the 900 MHz grade, a new layout of the
# head's RTL on the outline and pins of release 1.2. The limits are the specification's.
include = ["signoff/scu_900.limits.toml", "signoff/scu.common.toml"]
design = "designs/scu_900.json"

[files]
synth = "build/scu900/scu/synth.v"
def = "build/scu900/scu/final.def"
gds = "build/scu900/scu/scu.gds"

# The grade's constraints, with the 50 ps between the clock pins from the first run
[[mode]]
name = "func"
sdc = ["constraints/scu_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_900_shift.sdc"]

# The chip places either grade on the same site, so the ports, their pins and the outline are
# those of the release 1.2 layout.
[frozen]
start = "build/eco12/scu/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "either grade takes the same site in the chip"

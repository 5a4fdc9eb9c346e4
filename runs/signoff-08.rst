signoff-08: make signoff from a clean checkout with the views' new checks
=========================================================================

A fresh clone of commit ``2d5b55f``, with an empty build folder and an empty HOME, ran ``make
signoff`` as signoff-07 did, now with the two checks of the hand-off views that joined it since
(``parent-timing`` and ``check-lef-pins``). It took 40 minutes and ended::

    parent timing SS: 7 port groups at setup and hold, model at most +0.2 ps from the netlist, 0 failing
    parent timing TT: 7 port groups at setup and hold, model at most +0.2 ps from the netlist, 0 failing
    parent timing FF: 7 port groups at setup and hold, model at most +0.1 ps from the netlist, 0 failing
    PASS pin_shapes: 852 of 852 LEF shapes drawn as GDS pins []
    PASS pin_labels: 829 of 829 pins labelled in the GDS, 0 shapes with another label []
    every pin check passed
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS scu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``final.def`` has the same checksum as route-04's (``406c10a6...``), and every own check passed
in the same call. No check of the command failed. ``lock`` was not applicable only because the
clone stood where the locked limits are not beside it; signoff-06 compared them and passed.

signoff-07: make signoff from a clean checkout on the frozen outline
====================================================================

A fresh clone of commit ``4272e7d``, with an empty build folder and an empty HOME, ran ``make
signoff`` (eight threads, ``SIGNOFF_JOBS=8``): synthesis, the flow to GDS and SPEF, the hand-off
views, the own checks and ``signoff run signoff/scu.toml``. It took 39 minutes and ended::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS scu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The rebuilt ``synth.v`` and ``final.def`` have the same checksums as those of route-04
(``9f774ad7...`` and ``406c10a6...``), so the flow repeats exactly at its pinned thread count, and
every figure lies within 2% of the ``runs/signoff.csv`` that signoff-06 wrote. The own checks all
passed in the same call: the floorplan and scan targets (52.0% placed), the scan shift through all
sixteen chains, the SLVT share (6.5%) and the raw bus, the accumulate-loop report, and the views
check (LEF of 276.912 x 231.660 um with 827 signal pins, the netlist links, each Liberty view
reads back).

``lock`` was not applicable only because the clone stood where the locked limits are not beside
it; signoff-06 compared them and passed. The views' port timing at a parent (``make
parent-timing``) joined ``make signoff`` after this commit and is not part of this run.

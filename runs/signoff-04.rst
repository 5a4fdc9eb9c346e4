signoff-04: make signoff from a clean checkout
==============================================

This run checks that the committed files rebuild the signed-off layout. A fresh clone of commit
``62eeff6``, with an empty build folder and an empty HOME, ran ``make signoff`` (eight threads,
``SIGNOFF_JOBS=8``): synthesis, the flow to GDS and SPEF, the hand-off views, the own checks and
``signoff run signoff/scu.toml``. It took about 40 minutes and ended::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS scu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The rebuilt ``synth.v`` and ``final.def`` have the same checksums as those of signoff-03
(``40dea500...`` for the DEF), so the flow repeats exactly at its pinned thread count, and every
figure lies within 2% of ``runs/signoff.csv``. The own checks all passed in the same call: the
floorplan and scan targets, the scan shift through all sixteen chains, the SLVT share (7.2%) and
the raw bus, the accumulate-loop report, and the views check (LEF of 270.27 x 225.99 um with 827
signal pins, the netlist links, and each Liberty view reads back).

``lock`` was not applicable here only because the clone stood where the locked limits are not
beside it; signoff-03 compared them and passed.

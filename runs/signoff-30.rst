signoff-30: make signoff from a clean checkout of release 2.2
==============================================================

``git clone`` of commit ``673a9ff`` into a folder next to the locked files, ``build/`` a link to an
empty folder, and ``env -i PATH=$PATH HOME=<empty folder> make signoff THREADS=8
SIGNOFF_JOBS=8``. It took 3,389 s (56 minutes, with CI and the release run of signoff-31 beside
it for part of the time) and ended with exit 0.

The layouts came out at their checksums (1.0 and 1.1 are checked on the way to 1.2)::

    release 1.2: 0014076e6abb0c8a..., the 1.2 layout
    release 2.2: 5f79a02ae38c9bac..., the 2.2 layout

and both configurations passed::

    SIGNOFF PASS scu: 31 passed; not applicable: antenna, rebuilt, levels
    figures: ... power_mw=53.763 period_ns=1.25 setup_slack_ns=0.035722 hold_slack_ns=0.003173 ...
    SIGNOFF PASS scu_900: 31 passed; not applicable: antenna, rebuilt, levels
    figures: ... power_mw=56.431 period_ns=1.111 setup_slack_ns=0.037222 hold_slack_ns=0.008003 ...

The figures equal those of signoff-16 (1.2) and signoff-29 (2.2), and both record checks pass.
Every own check passed: views read back, parent timing within 0.2 ps at SS, TT and FF, the LEF
pins, the crossing reports (2.2: +23.6 ps of hold with the clock pins 50 ps apart), the power
breakdowns (2.2: 28.869 mW, no class or macro above 2.1's) and 2.2's hold classes (1,565 cells,
each class within its goal) and delay cells (worst slew 260.8 ps at SS).

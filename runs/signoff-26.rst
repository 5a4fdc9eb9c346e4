signoff-26: make signoff from a clean checkout of release 2.2
==============================================================

``git clone`` of commit ``12c2aab`` into a folder next to the locked files, ``build/`` a link to an
empty folder, and ``env -i PATH=$PATH HOME=<empty folder> make signoff THREADS=8
SIGNOFF_JOBS=8``. It took 3,127 s (52 minutes) and ended with exit 0.

The layouts came out at their checksums::

    release 1.2: 0014076e6abb0c8a..., the 1.2 layout
    release 2.2: 0e2b9e94571b6506..., the 2.2 layout

(1.0 and 1.1 are checked on the way to 1.2 and stop the build if they differ.)

Release 1.2::

    SIGNOFF PASS scu: 31 passed; not applicable: antenna, rebuilt, levels
    figures: ... power_mw=53.763 period_ns=1.25 setup_slack_ns=0.035722 hold_slack_ns=0.003173 ...

Release 2.2::

    PASS  mutants      2 of 2 items passed, 989 s
    PASS  drc          3 of 3 items passed, 1105 s
    OPEN  goals        16 of 17 items passed, 0 s
            fail port_skew_ns: 0.015815 (at most 0.015) [open: 15.8 ps at SS against the goal ...]
    PASS  faults       8 of 8 items passed, 156 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... power_mw=56.433 period_ns=1.111 setup_slack_ns=0.037222 hold_slack_ns=0.008003 ...
    SIGNOFF OPEN scu_900 (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels

The figures equal those of signoff-25, and the record check passes against ``runs/signoff.csv``.
Every own check of both releases passed: the views read back, parent timing within 0.2 ps at
SS, TT and FF, the LEF pins, the crossing reports (2.2: +23.6 ps of hold and +210.4 ps of setup
with the clock pins 50 ps apart), the power breakdowns (2.2: 28.870 mW, no class or macro above
2.1's), and the hold classes and delay cells of 2.2 (184, 563, 417, 401; worst slew 315.0 ps at
SS on sign-off's parasitics).

signoff-27: release run of 2.2 from the clean checkout
=======================================================

``signoff run signoff/scu_900.toml --release -j 8`` in the clean checkout of ``12c2aab`` of
signoff-26, on its build. It took 1,379 s and ended with exit 1::

    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        16 of 17 items passed, 0 s
            fail port_skew_ns: 0.015815 (at most 0.015) [open: 15.8 ps at SS against the goal ...]
    PASS  faults       8 of 8 items passed, 165 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF FAIL scu_900 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels

A release run takes no pending row, so the open port skew goal fails the release bars. Every other
check passed them, the mutant and coverage figures of the design's own bench among them (mutants
100%, control 90%; lines 99.4%, branches 99.1%), and the figures equal signoff-25's. Release 2.2 is
therefore not signed off for release: the goal of 15 ps stays open at 15.8 ps (g22-04), while the
grade's limit of 55.6 ps is met.

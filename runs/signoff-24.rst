signoff-24: release run of 2.1
================================

``signoff run signoff/scu_900.toml --release -j 5`` from a checkout of ``c63572e`` (a work tree of
that commit), reading the build of signoff-22, whose 2.1 layout (``d47c43b7...``), 2.0 start
layout and synthesized netlist have the checksums that signoff-23 rebuilt from a clean clone. Own
``--out``, 66 minutes beside signoff-23::

    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  faults       6 of 6 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS scu_900: 31 passed; not applicable: antenna, rebuilt, levels

The release bars count only the design's own bench: coverage 99.4% of lines and 99.1% of
branches, mutants 30 of 30 and 18 of 20 in control logic. The two survivors are ``map_lock``
stuck at 1 in the lock grant, which the proof of the run controller shows no port can see, and
``bank_clock_on`` stuck at 1 (a pair clock that runs in IDLE), which only the probe bench, left
out at a release, catches. The figures equal the README's: setup +32.69 ps,
hold +8.03 ps, 60.38 mW, drop 1.53% and 1.58%, 4,085 readout cycles.

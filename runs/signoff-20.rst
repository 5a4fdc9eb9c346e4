signoff-20: make signoff from a clean checkout, releases 1.2 and 2.0
====================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone of commit ``719db0b``, next to the
locked files, with an empty home and an empty build folder. It took 82.5 minutes and exited 0.

Release 1.2
-----------

The base rebuilt bit for bit: the 1.0 ``final.def`` matched ``start.sha256`` (``dde20e29...``), the
1.1 layout ``base.sha256`` (``caa26113...``), and the 1.2 ECO gave the released layout, which
``make clip-layout`` now checks against ``eco12.sha256`` (``0014076e...``). Its own checks passed
(floorplan, scan shift, targets, loop report, views, parent timing, LEF pins), then::

    PASS  frozen       7 of 7 items passed, 391 s
            note: clock_tree: frozen.except allows 71 changes
    PASS  faults       5 of 5 items passed, 154 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS scu: 31 passed; not applicable: antenna, rebuilt, levels

The figures equal signoff-16's: setup +35.7 ps, hold +3.2 ps, 53.76 mW, 4,085 readout cycles.
The crossing report and the pin-skew run give +3.0 and +5.6 ps of crossing hold with the pins
50 ps apart, with the 1.0 layout failing by 29.3 ps, and the power breakdown the same classes
(7.59 mW of logic, 21.68 mW of views, 24.50 mW of allowance), as in signoff-17. The pin-skew run
now takes the inter-clock allowance out of the constraints first, which changes nothing on the
1.0 constraints that it reads for release 1.2.

900 MHz grade
-------------

The grade's flow rebuilt the layout of g900-02 exactly (``final.def`` ``65bb305b...`` in both).
Its own checks passed, then::

    PASS  frozen       4 of 4 items passed, 322 s
    PASS  mutants      2 of 2 items passed, 1592 s
    PASS  drc          3 of 3 items passed, 1977 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 208 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS scu_900: 31 passed; not applicable: antenna, rebuilt, levels

The figures equal signoff-19's: setup +32.8 ps, hold +8.0 ps, 60.38 mW, drop 1.53% and 1.58%,
4,085 readout cycles. The crossings keep +22.8 ps of hold and +254.0 ps of setup with the pins
50 ps apart, and the power breakdown gives 8.60 mW of logic, 24.22 mW of views and 27.56 mW of
allowance.

A first attempt
---------------

The first clean run, of commit ``7242990``, rebuilt the base and the 1.2 layout to their
checksums, but its 1.2 sign-off ended in ``ERROR faults 0 of 5 items passed``: each fault's copy
of the project stopped on "No space left on device". Old build folders of earlier sessions had
filled the disk. We stopped that run, removed those folders and started this one on a new clone
of the head, which differs from ``7242990`` only in documentation.

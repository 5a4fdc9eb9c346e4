signoff-17: make signoff from a clean checkout of the release 1.2 commit
=======================================================================

A fresh clone of commit ``728c09a`` next to the locked limits, with an empty build folder and an
empty HOME, ran ``make signoff THREADS=8 SIGNOFF_JOBS=8``. It took 40 minutes and exited 0.

The base rebuilt bit for bit from the 1.1 RTL that ``eco/base_rtl.patch`` gives back, and both
start checks accepted it::

    eco: start dde20e297b42c7a9..., the 1.0 layout
    base: caa26113a98904b7..., the 1.1 layout
    clip_edit: 10 s
    clip_repair: 11 s

The release 1.2 ECO then gave the layout of eco-03 again: its ``final.def`` (``0014076e...``) equals
that of the build of signoff-16.

Sign-off passed with the lock, the die area goal, the frozen table, the goal of no moved cell and
the record check against the figures that signoff-16 recorded::

    PASS  frozen       7 of 7 items passed, 320 s
            note: placement: frozen.except allows 198 changes
            note: clock_tree: frozen.except allows 71 changes
    PASS  mutants      2 of 2 items passed, 1561 s
    PASS  drc          3 of 3 items passed, 1893 s
            note: the deck ran on 135 of the die's 672 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_added = 861, with no bound
            note: cells_removed = 198, with no bound
    PASS  faults       5 of 5 items passed, 149 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS scu: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal signoff-16's: setup +35.7 ps at SS, hold +3.2 ps at FF, 53.76 mW, cell area
5,040.4 um2. The frozen check counted 71 clock tree changes here (35 new registers and 36 spare
flops) and 70 on the same ``final.def`` in signoff-16; both are within the listed exceptions, and
we did not find the cause of the difference.

Every own check passed in the same call: the nine floorplan checks on the shared placement, the
scan shift through all 16 chains with the ECO's chain map, the SLVT share (8.1% of 32,640 cells)
and the raw bus, the loop and bank pin report, the read-back of the 1.2 views, their port timing at
a parent (within 0.2 ps at SS, TT and FF) and their 852 pin shapes against the GDS. After sign-off,
the crossing report and the pin-skew run on its parasitics gave the tables of signoff-16 (crossing
hold at FF +3.0 ps with the pins 50 ps apart, the 1.0 layout failing by 29.3 ps), and the power
breakdown gave 7.59 mW of logic, 21.68 mW of macro views and the 24.50 mW allowance, adding up to
sign-off's 53.76 mW.

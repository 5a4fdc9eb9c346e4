signoff-14: make signoff from a clean checkout of the release 1.1 commit
=======================================================================

A fresh clone of commit ``e3619a1`` next to the locked limits, with an empty build folder and an
empty HOME, ran ``make signoff THREADS=8 SIGNOFF_JOBS=8``. It took 67 minutes and exited 0.

The flow rebuilt the 1.0 layout of route-06 bit for bit (``final.def`` ``dde20e29...``, the
checksum of signoff-11), and the ECO's start check accepted it::

    eco: start dde20e297b42c7a9..., the 1.0 layout
    crossing_eco: 10 s

The ECO then gave the layout of eco-02 again, with the same report (101 cells, 98 endpoints, 199
nets, no router violation) and the same ``final.def`` (``caa26113...``).

Both sign-off runs passed, each with the lock, the die area goal and the record check::

    PASS  mutants      2 of 2 items passed, 1540 s
    PASS  drc          3 of 3 items passed, 1613 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 113 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       7 of 7 items passed, 343 s
    PASS  mutants      2 of 2 items passed, 1508 s
    PASS  drc          3 of 3 items passed, 1787 s
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_added = 101, with no bound
    PASS  faults       5 of 5 items passed, 104 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS scu_eco: 31 passed; not applicable: antenna, rebuilt, levels

Their figures equal signoff-11's for 1.0 and signoff-13's for 1.1: setup +64.9 ps at SS on both,
hold +7.3 ps at FF on 1.0 and +5.3 ps with the clock pin skew on 1.1, 53.7 mW, cell area 4,960.6
and 4,970.5 um2.

Every own check passed in the same call. On 1.0: the nine floorplan checks, the scan shift through
all 16 chains, the SLVT share and the raw bus, the loop and bank pin report, the views' read-back,
their port timing at a parent and their 852 pin shapes against the GDS. On the ECO layout: the
same checks but the floorplan check, which reads the placed layout that the ECO shares with 1.0
(SLVT 2,673 of 31,977 cells, model within 0.2 ps of the netlist at SS, TT and FF). After both
sign-off runs, on their parasitics, the crossing report and the pin-skew run gave the tables of
eco-02 unchanged: the ECO layout passes with 4.4 ps of crossing hold at FF with the pins 50 ps
apart, and the 1.0 layout fails by 29.3 ps on ``records_left[24]`` and 29.1 ps on the
``scan_in[14]`` port path. The DRC deck ran on 135 of the die's 672 windows in both runs.

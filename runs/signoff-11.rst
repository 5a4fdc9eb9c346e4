signoff-11: make signoff from a clean checkout of the release commit
====================================================================

A fresh clone of commit ``078fb2d``, next to the locked limits, with an empty build folder and an
empty HOME, ran ``make signoff THREADS=8 SIGNOFF_JOBS=8``. It took 30.5 minutes and exited 0. The
flow rebuilt the route-06 layout (``final.def`` ``dde20e29...``), the ECO stage reported nothing to
repair, and every own check passed: the nine floorplan checks, the scan shift through all 16
chains, the SLVT share and the raw bus, the loop and bank pin report, the views' read-back, their
port timing at a parent (model within 0.2 ps of the netlist at SS, TT and FF) and their 852 pin
shapes against the GDS. Sign-off compared the record that signoff-10 wrote::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1414 s
    PASS  drc          3 of 3 items passed, 1531 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures equal signoff-10's: setup +64.9 ps at SS, hold +7.3 ps at FF, 53.7 mW, cell area
4,960.6 um2. The mutant check caught 30 of 30 and 19 of 20 in control logic, with the probe bench;
the new cases of ``axi_reset`` and ``mixed`` are in this run. The DRC deck ran on 135 of the die's
672 windows.

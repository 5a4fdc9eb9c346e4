signoff-23: make signoff from a clean checkout of release 2.1
===============================================================

``git clone`` of ``c63572e`` into a new folder, ``build`` a link to an empty folder, and
``make signoff THREADS=8 SIGNOFF_JOBS=8`` with an empty ``HOME`` and only ``PATH`` set, next to the
locked files. It ended with exit 0 after 112 minutes (another sign-off shared the machine for most
of it).

Rebuilds, each checked against its checksum::

    eco: start dde20e297b42c7a9..., the 1.0 layout
    base: caa26113a98904b7..., the 1.1 layout
    release 1.2: 0014076e6abb0c8a..., the 1.2 layout
    release 2.0: 65bb305bed437b83..., the 2.0 layout
    release 2.1: d47c43b7d4e1bf1a..., the 2.1 layout

The 1.0, 1.1 and 1.2 builds read the RTL copy of ``eco/rtl20.patch``, and the 2.0 flow rebuilt
from synthesis on it in about 6 minutes to the released ``final.def``.

Release 1.2, ``signoff/scu.toml`` as at its release, with the testbench in format 0::

    SIGNOFF PASS scu: 31 passed; not applicable: antenna, rebuilt, levels

with the record check against the 1.2 rows of ``runs/signoff.csv``, and its own checks, crossing
report (crossings +3.0 ps of hold at FF, +442.7 ps of setup at SS with the pins 50 ps apart; the
1.0 layout fails by 29.3 ps), pin-skew run and power breakdown (53.76 mW) as at signoff-16.

Release 2.1, ``signoff/scu_900.toml``::

    PASS  frozen       14 of 14 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS scu_900: 31 passed; not applicable: antenna, rebuilt, levels

The figures equal signoff-22's: setup +32.69 ps, hold +8.03 ps, 60.38 mW, 29,466 timed endpoints,
26,093 cells at synthesis. Own checks of 2.1 (``make eco21-checks``): floorplan check passed,
scan shift of 16 chains passed, targets, loop report, views read-back, parent timing (within
0.2 ps) and the LEF pins passed. Crossing report and pin-skew run on its parasitics::

    layout mode   corner check     +50 all  +50 cross    -50 all  -50 cross  verdict
    1.0    func   FF     hold        -29.1      -29.1      -29.3      -29.3  FAIL
    2.1    func   FF     hold          8.0       28.0        8.0       22.7  PASS
    2.1    func   SS     setup        32.3      281.3       32.3      253.9  PASS
    2.1    shift  FF     hold          8.0       28.0        8.0       22.7  PASS
    2.1    shift  SS     setup      7120.3     7120.3     7092.9     7092.9  PASS

Power breakdown: clock tree 2.18, registers 3.45, hold buffers 0.41, other logic 2.55 mW (8.60 mW
of logic), macro views 24.22 mW, allowance 27.56 mW, 60.38 mW; the classes add up to sign-off's
figures.

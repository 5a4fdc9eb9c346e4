signoff-09: the route-06 layout before its record was renewed
=============================================================

The whole sign-off ran on the route-06 layout (``final.def`` ``dde20e29...``) in the working
build at commit ``99d9479``, to judge the new layout before the bench changes landed. It took 36
minutes and ended::

    FAIL  record       13 of 15 items passed, 0 s
            fail cell_area_um2: 4960.6, recorded as 5371.6 (within 107)
            fail setup_slack_ns: 0.064912, recorded as 0.037176 (within 0.025)
    SIGNOFF FAIL scu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every other check passed, the new die area goal (64,149 um2 within 64,140 to 64,160) among them.
The record check compares the main figures with runs/signoff.csv, which signoff-06 wrote for
route-04. The cell area fell by 411 um2 with the hold buffers that route-05 and route-06 removed,
and setup rose from +37.2 to +64.9 ps, so both moved by more than the check allows. The figures
must be recorded again (signoff-10).

The working tree took the probe bench and the third run of ``forward2000`` while this run was
going on, so its function results are not counted; signoff-10 judges them.

Figures of this run: setup +64.9 ps at SS and hold +7.3 ps at FF in both modes, static drop 1.21%
on VDD and 0.98% on VSS with 53.7 mW at TT, 0 DRC violations on the 135 of 672 windows that the
deck ran on, 0 router violations, utilization 52.6%, clock skew 20.9 ps and port skew 10.5 ps.

signoff-25: release 2.2 signed off with the grade's configuration
==================================================================

``signoff run signoff/scu_900.toml --record -j 8`` on the layout of g22-04 (trial f, built again as
``build/scu22`` by ``make g22-layout THREADS=8`` at commit ``d93ed59``, ``final.def``
``0e2b9e94...``), with the frozen table against the 1.2 layout of ``make clip-layout``. It took
about 22 minutes.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  frozen       4 of 4 items passed, 225 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  electrical   13 of 13 items passed, 455 s
    PASS  slack        36 of 36 items passed, 456 s
    PASS  gatesim      24 of 24 items passed, 603 s
    PASS  clocks       16 of 16 items passed, 774 s
    PASS  power        4 of 4 items passed, 888 s
    PASS  mutants      2 of 2 items passed, 1152 s
    PASS  ir           2 of 2 items passed, 1153 s
    PASS  drc          3 of 3 items passed, 1214 s
    OPEN  goals        16 of 17 items passed, 0 s
            fail port_skew_ns: 0.015815 (at most 0.015) [open: 15.8 ps at SS against the goal ...]
    PASS  faults       8 of 8 items passed, 157 s
    SIGNOFF OPEN scu_900 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

The verdict is OPEN, not PASS: every check and every limit passes, and one goal of the release,
the port skew of 15 ps, is on the pending list with its best figure after three attempts
(g22-04). The frozen table keeps ports, pins, pin order and outline against the 1.2 layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 2.2
     - Release 2.1 (signoff-22)
   * - ``power_mw`` - 27.5625 (block power on the workload at TT)
     - at most 29.8 mW
     - 28.870 mW (56.433)
     - 32.820 mW (60.382)
   * - setup at SS, hold at FF (func and shift)
     - +30 ps, +5 ps
     - +37.2 ps, +8.0 ps
     - +32.7, +8.0 ps
   * - mean arrival ``clk`` SS/FF, ``axi_clk`` SS/FF
     - within 10 ps of 2.1's
     - 237.9/146.5, 240.4/143.0 ps
     - 243.8/149.6, 245.0/145.4 ps
   * - port skew at SS
     - at most 15 ps
     - 15.8 ps (open)
     - 11.6 ps
   * - static drop VDD, VSS
     - 1.53%, 1.58%
     - 1.28%, 1.24%
     - 1.53%, 1.58%
   * - worst slew at SS (limit 320 ps)
     -
     - 315.7 ps at ``hold6419/A``
     - 248.5 ps
   * - cells at synthesis, placed and routed
     -
     - 26,045, 30,937
     - 26,093, 32,299
   * - wire length, timed endpoints
     -
     - 299,091 um, 29,480
     - 299,200 um, 29,466
   * - mutants (all, control), coverage (lines, branches)
     -
     - 100%, 95%; 99.4%, 99.1%
     - 100%, 95%; 99.4%, 99.1%

The own checks on this run's parasitics: ``make g22-power`` puts 28.870 mW into classes with no
class or macro above 2.1's; ``make g22-hold`` counts 184, 563, 417 and 401 hold and delay cells
(crossing, port, macro, other) and finds the delay cells' worst slew at SS at 315.0 ps;
``make g22-crossing`` gives the crossings +23.6 ps of hold at FF and +210.4 ps of setup at SS with
the clock pins 50 ps apart, while the 1.0 layout fails by 29.3 ps. ``runs/signoff.csv`` took
the scu_900 figures of this run.

Two more draws of the DRC windows are in drc-22.

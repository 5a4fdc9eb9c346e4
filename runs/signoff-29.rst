signoff-29: release 2.2 signed off, with the port skew goal met
================================================================

``signoff run signoff/scu_900.toml --record -j 8`` on the layout of g22-04 trial g, built as
``build/scu22`` by ``make g22-layout THREADS=8`` (``final.def`` ``5f79a02a...``), with the frozen
table against the 1.2 layout. ``tb/pending`` was removed before the run. It took about 24 minutes.

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed, 856 s
    PASS  mutants      2 of 2 items passed, 1046 s
    PASS  drc          3 of 3 items passed, 1234 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  faults       8 of 8 items passed, 182 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=56.431 period_ns=1.111 setup_slack_ns=0.037222 hold_slack_ns=0.008003 ...
    SIGNOFF PASS scu_900: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - signoff-29
     - signoff-25 (trial f)
   * - ``power_mw`` - 27.5625
     - at most 29.8 mW
     - 28.869 mW
     - 28.870 mW
   * - setup at SS, hold at FF
     - +30 ps, +5 ps
     - +37.2 ps, +8.0 ps
     - +37.2 ps, +8.0 ps
   * - mean arrival ``clk`` SS/FF, ``axi_clk`` SS/FF
     - within 10 ps of 2.1's
     - 237.9/146.5, 240.4/143.0 ps
     - the same
   * - port skew, SS and FF
     - at most 15 ps
     - 7.5 ps (``raw_west[79]``), 8.9 ps
     - 15.8 ps (``sum_q[33]``), 9.3 ps
   * - static drop VDD, VSS
     - 1.53%, 1.58%
     - 1.27%, 1.25%
     - 1.28%, 1.24%
   * - worst slew at SS (limit 320 ps)
     -
     - 261.3 ps at ``hold6423/A``
     - 315.7 ps at ``hold6419/A``

The own checks on this run's parasitics (``make g22-power``, ``g22-hold``, ``g22-crossing``):
28.869 mW with no class or macro above 2.1's (clock tree 1.874, clock gates 0.128, registers
3.385, hold and delay cells 0.282, other logic 2.446 mW, noise map 0.300 mW); 184, 563, 417 and
401 hold and delay cells, worst delay-cell slew 260.8 ps; crossings +23.6 ps of hold and +210.3 ps
of setup with the clock pins 50 ps apart. ``make g22-checks`` passed (loop +89.9 ps at SS and
+25.8 ps at FF, SLVT 7.6%, parent timing within 0.2 ps), and ``make parent-timing-21`` passed with
worst +53.4, +33.5 and +20.5 ps at SS, TT and FF. ``make g22-near`` with these settings gave 168,
492, 416 and 380 cells on its own flow parasitics. ``runs/signoff.csv`` took the scu_900 figures.
DRC ran on the default draw. drc-22's two further draws were on trial f, whose placement and tree
g keeps; g's ECO moved the clock pin of ``sum_q[33]`` and routed 163 nets again where f's routed
159, so those draws do not cover g's changed wires. drc-23 draws them again on g.

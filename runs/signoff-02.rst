signoff-02: whole sign-off run on the reference layout
======================================================

The sign-off command ran again on the layout of route-03, from a copy of the configuration whose
files pointed at a frozen copy of ``synth.v``, ``final.def`` and ``scu.gds``. ``make final`` on
the flow as it stands gives the same DEF. The run took 29 minutes on eight jobs and ended::

    SIGNOFF FAIL scu (not signed off): 28 passed; failed: structure, record; not applicable: frozen, antenna, rebuilt, levels

Every layout and timing check passed, the two that failed in signoff-01 among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01
     - signoff-02
   * - setup slack, func, SS (ps)
     - +70.0
     - +59.9
   * - hold slack, func and shift, FF (ps)
     - +6.6
     - +5.1
   * - clock pin slew at TT (ps)
     - 74.4 (fail)
     - 25.9
   * - clock skew, port skew (ps)
     - 52.3, 18.8
     - 30.7, 14.5
   * - static drop
     - 2.99% (fail)
     - 1.31%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - placed cells, cell area (um2)
     - 33,069, 5,086
     - 34,061, 5,166
   * - utilisation
     -
     - 55.7%
   * - power at TT (mW)
     - 53.7
     - 53.9
   * - wire length (um), vias
     - 293,033
     - 285,348, 277,919

The structure and record checks failed as in signoff-01, for the same reasons: the 14 constant
outputs and four unread address bits need ``[[allow]]`` entries with their reasons, and
``runs/signoff.csv`` needs the row that a run with ``--record`` writes. Neither concerns the
layout.

Hold at FF is the thinnest margin. The flow reads +9.2 ps on its own extraction and sign-off
+5.1 ps. The DRC deck saw 52,897 markers of the rules that stock ASAP7 blocks also break, and no
other. The macros have typical views only, so the paths through them and the power and drop of
the macros are estimates.

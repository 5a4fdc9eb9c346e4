drc-23: three draws of sign-off's DRC windows on the released 2.2 layout
=========================================================================

drc-22 drew two more sets of windows on trial f of g22-04. The released layout is trial g, whose ECO
also moved the clock pin of ``sum_q[33]`` and routed 163 nets again, so both draws were run again
on it: ``signoff run signoff/scu_900.toml --only drc --seed 2`` and ``--seed 3``, each with its own
``--out`` (``build/signoff/drc23-2``, ``build/signoff/drc23-3``), 4 cores each, on the GDS of
signoff-29 (``final.def`` ``5f79a02a...``)::

    PASS  drc          3 of 3 items passed, 1289 s
          note: 52303 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 1266 s
          note: 52346 markers lie in 14 rules that stock blocks break too, and are not judged

All three draws passed with 0 violations. ``eco/drc_windows.py`` read the windows of the three
runs (signoff-29's default draw and these two) and four nets new in 2.2: the noise map's gated
clocks ``_07244_`` and ``_07245_``, the sum gate output ``_07255_`` that now also clocks
``sum_q[33]``, and the leaf net ``clknet_leaf_0__07255_`` that it left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Three draws together
   * - windows checked
     - 244 of 672 (36%)
   * - wire of the four nets inside a checked window
     - 80.5 of 126.4 um (the two bank clock nets 75.6 of 82.5 um, the noise map's 4.9 of 43.9 um)

The south-west corner where the ECO spread 43 cells lies in two checked windows (x 2.2 to 10.8 and
9.1 to 16.1 um, y 2.2 to 10.3 um). The rest of the die was checked by the router's own rules and
by sign-off's routing check, not by the deck.

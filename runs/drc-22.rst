drc-22: three draws of sign-off's DRC windows on the 2.2 layout
================================================================

Sign-off's DRC runs the deck on 135 of the die's 672 windows of about 10 um, drawn anew with
``--seed``. Besides the default draw of signoff-25 we ran ``signoff run signoff/scu_900.toml
--only drc --seed 2`` and ``--seed 3`` on the same GDS, each with its own ``--out``
(``build/signoff/drc22-2``, ``build/signoff/drc22-3``), 4 cores each::

    PASS  drc          3 of 3 items passed, 1412 s
          note: 52330 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 1387 s
          note: 52008 markers lie in 14 rules that stock blocks break too, and are not judged

All three draws passed with 0 violations. ``eco/drc_windows.py`` read the extent of every window
of the three runs, with the two new nets of release 2.2 (the noise map's gated clocks, ``_07244_``
and ``_07245_``) from ``build/scu22/scu/final.def``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Default draw (signoff-25)
     - Three draws together
   * - windows checked
     - 135 of 672
     - 245 of 672 (36%)
   * - wire of the noise map's two gated clocks inside a checked window
     -
     - 4.9 of 43.9 um

The window at x 9.1 to 16.1 um, y 2.2 to 10.3 um holds the south-west corner where the ECO spread
43 cells (g22-04), and it passed. The rest of the die was checked by the router's own rules and by
sign-off's routing check, not by the deck.

drc-21: three draws of sign-off's DRC windows on the 2.1 layout
================================================================

Sign-off's DRC runs the deck on 135 of the die's 672 windows of about 10 um, drawn anew with
``--seed``. Besides the default draw of signoff-22 we ran ``signoff run signoff/scu_900.toml
--only drc --seed 2`` and ``--seed 3`` on the same GDS, each with its own ``--out``
(``build/signoff/eco21-drc-seed2``, ``eco21-drc-seed3``), 3 cores each::

    PASS  drc          3 of 3 items passed, 3970 s
          note: 52601 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 3886 s
          note: 52357 markers lie in 14 rules that stock blocks break too, and are not judged

All three draws passed with 0 violations. ``eco/drc_windows.py`` read the extent of every window
from the window GDS files of the three runs and the wires of the 36 changed nets from the 2.1
``final.def``::

    python3 eco/drc_windows.py --runs build/signoff/scu_900/drc build/signoff/eco21-drc-seed2/drc \
        build/signoff/eco21-drc-seed3/drc --def build/eco21/scu/final.def \
        --nets build/eco21/scu/changed_nets.txt --out build/eco21/checks/drc_windows.txt

.. list-table::
   :header-rows: 1

   * - Figure
     - Default draw (signoff-22)
     - Three draws together
   * - windows checked
     - 135 of 672
     - 246 of 672 (37%)
   * - wire of the changed nets inside a checked window
     - 900 of 1,346 um
     - 1,185 of 1,346 um (88%)

Both taps, where the branches of ``_00318_`` and ``_00319_`` join their 2.0 wires on an old load
pin, lie in a checked window (x 39.0 to 51.5 um, y 182.8 to 193.6 um), and so do all 17 spare
cells that the ECO uses and the whole of the STATUS bit 9 change. The wire left out
lies along the strip on the long flag runs (for instance 22 of 153 um of ``eco21_pin_short``), and
the first 25 um of each kept M6 net, which the ECO did not touch. A window's extent is taken from
the shapes that it holds, so it is known to about a cell's width. What lies outside every window
was checked by the router's own rules and by sign-off's routing check, not by the deck.

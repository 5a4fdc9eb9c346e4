signoff-03: whole sign-off with the configuration complete
=========================================================

This run judged the same layout as signoff-02 (route-03, built by ``make final`` at commit
``e126546``), with the configuration that the project now commits: the files point at
``build/flow/scu``, and the record bits that the format fixes at zero and the address bits below
the word are listed with their reasons. It ran as ``signoff run signoff/scu.toml --record -j 8``
and wrote ``runs/signoff.csv``. It took about 38 minutes and ended::

    SIGNOFF PASS scu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The two checks that failed in signoff-02 now pass::

    PASS  structure    7 of 7 items passed, 77 s
            note: constant outputs that are listed: 14
            note: unread inputs that are listed: 4

``record`` is not applicable in a run that writes the figures. From the next run on, the main
figures must stay within 2% of the file.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner (ps)
     - +59.9 (func, SS)
   * - hold slack, worst mode and corner (ps)
     - +5.1 (func and shift, FF)
   * - readout cycles (workload)
     - 4,085
   * - synthesized cells
     - 25,132 (25,100 logic cells)
   * - die, core (um2)
     - 61,078, 58,953
   * - cell area (um2)
     - 5,166
   * - power at TT (mW)
     - 53.9, of which the macros 46.2 (estimate, typical-only macro views)
   * - wire length (um)
     - 285,348

What the run left out, by its own notes: paths through the macros, their power and the static drop
rest on typical-only macro views and are estimates; the RTL check proved 20,584 of 21,362 compare
points and left 778 (the baseline stage's registers) to 20,000 random cycles; the crossing search
ran in the functional mode only; ASAP7 has no antenna rules and no LVS deck, so LVS traced metal to
the cells' pins without extracting devices.

The utilisation is 55.7% of the core against the specification's 53%, because the outline was
sized from the synthesized area before the tree, hold buffers and repair added about 2.7 points.
The sign-off command does not judge it; it stands in ``signoff/pending`` until the outline derived
in the specification (section Outline at RTL freeze) is applied.

signoff-05: the frozen outline, 13 bench runs
=============================================

``make signoff`` at commit ``b077872`` rebuilt the flow on the frozen outline (route-04), ran the
own checks and ``signoff run signoff/scu.toml``. It took 36 minutes. Every layout, timing and
deck check passed, and two checks failed::

    FAIL  design       13 of 14 items passed, 70 s
            fail bench/runs: 13 runs (at most 12)
    FAIL  record       11 of 15 items passed, 0 s
            fail core_area_um2: 61971, recorded as 58953 (within 1.18e+03)
    SIGNOFF FAIL scu (not signed off): 28 passed; failed: design, record

The bench had grown to 13 runs with ``shortrec``, ``mapword`` and ``tailstall``, and the command
allows 12. The checks of ``mapword`` (single noise-map words rewritten alone) went into
``tworuns``, which already wrote a second map between two runs, so the bench is back to 12 runs
with nothing dropped. The record check failed because the outline changed the areas and the wire
length (die 64,149 um2 against 61,078, wires 292 mm against 285 mm) beyond the 2% that it allows,
so the next run renews ``runs/signoff.csv`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03
     - signoff-05
   * - setup slack, SS (ps)
     - +59.9
     - +37.2
   * - hold slack, FF (ps)
     - +5.1
     - +15.3
   * - core area (um2)
     - 58,953
     - 61,971
   * - cell area without macros (um2)
     - 5,166
     - 5,372
   * - power at TT (mW, estimate)
     - 53.9
     - 53.8
   * - timed endpoints
     - 29,236
     - 29,244

The own checks passed in the same call: floorplan and scan targets (52.0% placed), the scan shift
through all 16 chains, SLVT 6.5% of 37,001 cells, the raw bus, the accumulate loop (worst setup
+124.2 ps at SS, worst hold +26.2 ps at FF) and the views (LEF of 276.912 x 231.660 um, 827
signal pins, each Liberty view read back).

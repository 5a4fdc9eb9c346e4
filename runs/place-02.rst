place-02: outline held off 1.2:1 by the column width
=====================================================

The floorplan script sizes the core at 53% utilization and 1.2:1 from the synthesized cell area and
the macros, and splits what the bank row leaves of the width into the two side columns. It also
keeps each column at least as wide as a set minimum, and widens the core where it would not be.
With the first minimum of 12 um the real netlist hit that limit::

    floorplan: cells 3533.1 um2, macros 27376.7 um2, core 266.65 x 218.97 um (1.218:1), utilization 52.9%
    floorplan: side columns 12.01 um, readout strip 52.37 um

At 53% the natural width is 264.6 um, which leaves 11.0 um for each column. The west column then
holds 463 registers and the east one 860, at about 10% and 20% of their area, so a narrower
column costs nothing. We lowered the minimum to 10 um, and place-03 came out at 1.2:1.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Ratio
     - Columns (um)
     - Strip (um)
     - Setup WNS (ps)
   * - place-02
     - 266.65 x 218.97
     - 1.218
     - 12.01
     - 52.37
     - +45.0
   * - place-03
     - 264.55 x 220.59
     - 1.199
     - 10.95
     - 53.99
     - +34.5

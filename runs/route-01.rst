route-01: first routed layout, and a tree balance that came apart
===================================================================

This run took the block from the placement through the clock trees (cts-01), global routing with
the column fix (grt-01), detailed routing, fill, extraction and GDS. Every stage estimated wires
from the platform's wire values.

The router finished clean in its fifth pass, 7.6 s on eight threads::

    [INFO DRT-0199]   Number of violations = 1924.
    [INFO DRT-0199]   Number of violations = 465.
    [INFO DRT-0199]   Number of violations = 0.

Extracted, the layout met setup with +52.6 ps and hold with +9.1 ps, but the two clock trees no
longer matched at their crossing registers:

.. list-table::
   :header-rows: 1

   * - Mean arrival at the crossing registers (ps)
     - after the tree, estimated
     - routed, extracted
   * - axi_clk at SS
     - 297.1
     - 283.8
   * - clk at SS
     - 287.8
     - 250.6
   * - axi_clk after clk, SS
     - 9.3
     - 33.2
   * - axi_clk after clk, FF
     - -1.7
     - 13.6

Cause
-----

The estimate on wire values put about 30% more capacitance on every wire than extraction found.
The clk tree, with 14 mm of wire, read 35 ps slower than it is, while the axi_clk tree, most of
which is the chain of seven buffers that delays it, read only 13 ps slower. So the balance made
after the tree was right on the estimate and wrong on silicon. A stage of the clk tree, the same
wire in both readings::

    estimated   39.4 fF   52.4 ps slew   57.2 ps   clkbuf_3_0__f_clk/Y
    extracted   30.5 fF   42.4 ps slew   47.9 ps   clkbuf_3_0__f_clk/Y

Fix
---

The router now loads the platform's extraction rules before any estimate (the hook
``router_wires``), so that estimates follow extraction. In route-02 the balance made after the
tree held within 9 ps through routing.

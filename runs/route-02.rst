route-02: routed layout with estimates that follow extraction
==============================================================

This run repeated route-01 with the platform's extraction rules loaded ahead of every estimate.
Its layout went to the first whole sign-off run (signoff-01).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
   * - detailed placement (ideal clocks)
     - +43.1
     -
     -
     -
   * - clock trees
     - +34.8
     - +10.0
     -
     -
   * - global route
     - +60.7
     - +10.1
     - 0
     -
   * - detailed route, fill, extracted
     - +63.4
     - +8.6
     -
     - 0

Setup is at SS and hold is the worse of SS and FF, TNS was 0 at every stage. The placement now
reads 5 ps worse than in route-01, because the estimate sees the real wires, and the slack after
routing is 11 ps better.

The tree balance held. Seven buffers delay axi_clk, and the mean arrivals at the crossing
registers were:

.. list-table::
   :header-rows: 1

   * - Crossing registers (ps)
     - after the tree, SS
     - extracted, SS
     - extracted, FF
   * - axi_clk
     - 236.9
     - 239.4
     - 142.1
   * - clk
     - 229.1
     - 230.3
     - 136.1

Buses and congestion
--------------------

Global routing ended with no edge over capacity. Layer usage was 5.4% (M2), 11.0% (M3), 13.5%
(M4), 4.2% (M5), 11.0% (M6) and 5.1% (M7). The tightest gcells, at 91% of what the detailed
router can fill, lie along the south edge of the bank row at (62.7, 3.4) um, where wires pass
under the banks (see below). Wire length by layer, from the routed database:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Length (um)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - raw bus, stage 1 to stage 2 with its repeaters
     - 1,008
     - 81,240
     - 8%
     - 4%
     - 22%
     - 9%
     - 51%
     - 7%
   * - bank inputs (address, enables, write data)
     - 416
     - 3,147
     - 37%
     - 22%
     - 29%
     - 3%
     - 8%
     - 2%
   * - bank read data
     - 312
     - 2,351
     - 2%
     - 9%
     - 77%
     - 12%
     - 0%
     - 0%

The raw bus crosses the macro field on M6, as planned, with its repeaters in the channels. The
bank buses stay in their channels on M2 to M4, because every register that drives or takes them
sits in front of the pins, and the read data leave the macros on their own M4 pins. The router
also runs 139 nets through the 2.16 um margin between the south edge of the core and the die,
under the banks (3.5 mm on M4, 2.6 mm on M6, 2.1 mm on M2). These are scan hops between channels
and the lower bits of the raw bus. They are inside the die and passed the router's checks, but a
parent that abuts the block on its south edge must know of them.

The area was 32,727 um2 (56% of the core), with 33,069 cells, 9,071 taps and 837,512 fillers.
There are 5,314 hold buffers, and SLVT cells are 8.2% of the cells.

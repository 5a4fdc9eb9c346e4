route-03: macro clock buffers and a denser grid
===============================================

This run carries the two fixes that signoff-01 asked for. Each macro clock pin now hangs on a
buffer of its own, driven from the input of its pin register's leaf buffer, and the grid has M8
and M9 at 21.6 um, M7 at 10.8 um and M5 straps at 1.08 um over the noise map. It is the layout of
``make final`` as the flow stands.

Sign-off on this layout, run on slack, electrical, clocks, sdc, power and ir alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01 (route-02)
     - route-03
   * - clock pin slew at TT (ps)
     - 74.4, 81 pins over 60
     - 25.9
   * - drop on VDD
     - 2.59% (18.1 mV)
     - 1.31% (9.2 mV)
   * - drop on VSS
     - 2.99% (21.0 mV)
     - 0.95% (6.7 mV)
   * - setup slack, func, SS (ps)
     - +70.0
     - +59.9
   * - hold slack, func, FF (ps)
     - +6.6
     - +5.1
   * - port skew (ps)
     - 18.8
     - 14.5
   * - clock skew (ps)
     - 52.3
     - 30.7
   * - power at TT (mW)
     - 53.7
     - 53.9

The flow's own figures, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Area (um2)
   * - detailed placement (ideal clocks)
     - +38.0
     -
     -
     -
     - 32,208 (55%)
   * - clock trees
     - +43.8
     - +9.7
     -
     -
     - 32,676 (55%)
   * - global route
     - +43.8
     - +10.0
     - 0
     -
     - 32,807 (56%)
   * - detailed route, fill, extracted
     - +40.3
     - +9.2
     -
     - 0
     - 32,807 (56%)

The placement differs from route-02's, and the worst setup path moved into the smoothing stage
(``u_smooth.g_stage[1].level_q`` to ``g_stage[2].level_q``, +40.3 ps), which is logic depth. TNS
was 0 at every stage. The block has 34,061 cells (7.2% SLVT), 427 clock buffers, 6,105 hold
buffers, 9,071 taps and 834,869 fillers.

Both trees are rooted under the north pins, at (124.9, 223.6) um for clk and (125.2, 221.4) um for
the first of six buffers that delay axi_clk. From ``final_clock.rpt``:

.. list-table::
   :header-rows: 1

   * - Registers (ps)
     - SS mean
     - SS spread
     - FF mean
     - FF spread
   * - clk, all 6,651
     - 247.3
     - 57.3
     - 149.4
     - 38.5
   * - clk, 105 crossing
     - 255.0
     - 14.7
     - 157.0
     - 12.6
   * - axi_clk, 82 crossing
     - 262.7
     - 5.3
     - 156.9
     - 4.9
   * - clk, 1,039 port registers
     - 249.2
     - 16.6
     - 151.8
     - 16.0

The port registers of clk lie within 11.4 ps (SS) of the tree's mean on the flow's reading, and
sign-off reads 14.5 ps against its limit of 62.5 ps. The widest spread over the whole tree is in
the bank pairs, behind two levels of clock gates at the far end of the tree.

The fixes changed the grid and added ten clock buffers, so DRC, LVS, the grid and routing checks
were run again in a whole sign-off run (signoff-02), and all of them passed.

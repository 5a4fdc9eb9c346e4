route-04: the frozen outline and 15 ps of hold margin
=====================================================

Up to route-03 the floorplan sized the core from the synthesized area at 53%, and the routed
block then filled 55.7% of it, because buffers, taps and hold repair add about 1,600 um2. The
outline frozen with the RTL is sized from the routed area instead (specification, section Outline
at RTL freeze), and the floorplan script now takes it as 5,048 sites by 842 rows. The side columns
widen from 11.66 to 14.98 um and the readout strip rises from 55.07 to 60.74 um.

The same run raised the hold margin of both repairs, before and after detailed routing, to 15 ps.
Sign-off had read hold 4 ps worse than the router's own extraction (+5.1 against +9.2 ps in
route-03), and flat timing at a parent reads a block's hold a few ps worse again. The netlist is
the one with the exact-length framing rule and the STOP fix (commit ``2ca68ce``), 25,048 cells.

The flow's own figures, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-03 setup / hold (ps)
     - route-04 setup / hold (ps)
     - route-04 area (um2)
   * - detailed placement (ideal clocks)
     - +38.0 / n/a
     - +43.6 / n/a
     - 32,239 (52.0%)
   * - clock trees
     - +43.8 / +9.7
     - +35.6 / +15.0
     - 32,727
   * - global route
     - +43.8 / +10.0
     - +27.1 / +15.0
     - 32,816
   * - detailed route, fill, extracted
     - +40.3 / +9.2
     - +27.2 / +15.4
     - 33,017 (53.3%)

Global routing left one gcell edge one track over the capacity that it keeps for itself, at the
south edge near x = 183 um, and the detailed router finished with no violation. The worst setup
paths are logic depth in the smoothing adder tree (``u_baseline.bl_x`` to
``u_smooth.g_stage[1].level_q``) and the peak stage's moment sum. On the netlist before the STOP
fix, the same outline routed at +31.8 ps setup and +8.9 ps hold with a hold margin of 10 ps, and
at +19.6 and +15.7 ps with 15 ps. The worst path of the second run carries a 32 ps hold buffer on
the output of ``bl_x[33]``, which also feeds a hold-critical path, so the margin costs setup
where such cones meet.

The routed block has 37,001 cells besides 9,218 taps and the fill, 9,092 of them hold buffers
(6,105 in route-03), and 2,399 SLVT cells (6.5%). The 3,000 extra hold buffers are the price of
the higher margin. Following each hold buffer's output through any further hold buffers, 4,596
end at a flop's scan input, 2,759 at a flop's data input, 132 at a macro input and 1,605
elsewhere. Half of the repair is therefore on the scan hops, where one flop's output drives the
next flop's scan input directly, and the margin applies there as well because sign-off times
hold in the shift mode too.
Counted from the routed segments of ``final.def``, 133 nets still run in the 2.16 um margin
south of the core (3.4 mm on M4, 2.0 mm on M6 and 2.0 mm on M2), against 139 in route-02.

The block now fills 53.3% of the frozen core after routing. It is 0.3 points over the 52.9% that
the outline was sized for, and the difference is the extra hold buffers. The whole sign-off run
on this layout is signoff-05.

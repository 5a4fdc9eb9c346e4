signoff-01: first whole sign-off run on the routed layout
=========================================================

The sign-off command ran on the layout of route-02 (``synth.v``, ``final.def``, ``scu.gds``),
from a copy of the configuration whose files pointed at a frozen copy of that run. It took
37 minutes on eight jobs, a third of it in DRC, and ended::

    SIGNOFF FAIL scu (not signed off): 26 passed; failed: structure, ir, clocks, record; not applicable: frozen, antenna, rebuilt, levels

Timing, routing, LVS and DRC passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow (extracted)
   * - setup slack, func, SS (ps)
     - +70.0
     - +63.4
   * - hold slack, func, FF (ps)
     - +6.6
     - +8.6
   * - hold slack, func, SS (ps)
     - +23.5
     -
   * - port skew (ps)
     - 18.8
     -
   * - clock skew (ps)
     - 52.3
     -
   * - router violations, DRC violations
     - 0, 0
     - 0
   * - power at TT (mW)
     - 53.7, of which the macros 46.2
     -
   * - readout cycles (bench)
     - 4,085
     -

Failures
--------

The clocks check failed on slew at TT::

    fail slew/func/TT: 74.362 ps (at most 60), g_pair[2].u_bank_pair.ram_ce[1]$_DFF_P_/CLK; 81 of 6787 pins over

The 81 registers are those on the ten leaves that carry a macro clock pin. A macro clock pin
loads 25 fF, as much as 50 register clock pins, and the tree builder never saw it, because the
pins join the leaves only after the build.

The static drop failed on both nets::

    fail drop/VDD: 2.5897 % (at most 2), 18.1 mV at hold6807 (2.457, 2.97)
    fail drop/VSS: 2.9943 % (at most 2), 21 mV at u_noise_map.u_macro (17.995, 193.44)

The drop was 6 to 9 mV over most of the core and rose to 11 to 21 mV along the west edge and at
the noise map. The supply pins are the M9 straps at a pitch of 43.2 um, which leaves the west
column between two of them, and the noise map drew its 0.7 mA through the single pair of core M5
straps that cross it.

The other two failures are not the layout's. The structure check wants an ``[[allow]]`` for 14
outputs that are constant by the specification: ``pk_tdata[127:120]``, the top bits that the
centroid, width and area never reach (``pk_tdata[23]``, ``[39]``, ``[87:86]``), and bit 0 of
``s_axi_bresp`` and ``s_axi_rresp``, since only OKAY and SLVERR are answered. It also wants one
for the four address bits that the register map ignores (``s_axi_araddr[1:0]``,
``s_axi_awaddr[1:0]``). The record check wants a row in ``runs/signoff.csv``, which a run with
``--record`` writes.

Fixes
-----

Each macro clock pin now gets a buffer of its own, of the leaf buffer's size and driven from the
leaf buffer's input, so that the macro is clocked with its registers while the leaf keeps its
slew. The grid got M8 and M9 at 21.6 um, M7 at 10.8 um and M5 straps at 1.08 um over the noise
map. In a scratch copy of the routed layout, with the grid rebuilt and the router's own grid
analysis at one activity for every net, each change gave:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - as signed off
     - 3.34%
     - 4.24%
   * - M8 and M9 at 21.6 um
     - 1.90%
     - 2.80%
   * - M7 at 10.8 um as well
     - 1.66%
     - 1.95%
   * - M5 over the noise map as well
     - 1.48%
     - 1.07%

That analysis reads about a third more drop than sign-off does, so it served only to compare
grids. Sign-off's own figures for the new layout are in route-03.

=============================
Hessite-SCU integration notes
=============================

The chip carries two instances of ``scu``, one for each detector gain channel.
Each is a flat hard block with a row of eight SRAM banks along its south edge.
The die is 276.912 x 231.660 um, the outline frozen with the RTL
(specification, section Derived sizes and margins). The ports and registers are specified in the Hessite-SCU
interface specification.

Clocks
======

``clk`` runs at 800 MHz. ``axi_clk`` must be ``clk`` divided by two in the chip
clock controller and phase-aligned with it, so that every rising edge of
``axi_clk`` coincides with a rising edge of ``clk`` at our pins. We time every
path between the two domains as one core period and have no synchronizers, so
``axi_clk`` must not come from an unrelated or free-running source. Inside the
block the AXI tree is balanced to the core tree at the registers on both sides
of the crossing. Any skew between the two clock pins at the chip level comes out
of that core period, so the chip tree must deliver both with the latencies that
our Liberty views assume.

Port budgets count from the mean clock arrival at our registers. The Liberty
views carry our insertion delay in their arcs, and the chip's tree is balanced
against them, so the chip's registers on the other side of a port should be
clocked at that mean arrival. In the route-04 layout it is 237.5 ps for ``clk``
and 253.4 ps for ``axi_clk`` at SS, and 144.3 and 151.1 ps at FF, after the
clock pins. In scan shift both clock ports carry the same 100 MHz scan clock.

Resets
======

``rst_n`` and ``axi_rst_n`` come from the chip's reset controller, asserted and
released synchronously to ``clk`` and ``axi_clk``. They are timed as inputs of
their clocks. Each must be held low for at least two cycles of its clock, and
either may be asserted alone. After power-up both must be asserted. The block
then clears its spectrum (about 4,100 core cycles), and software must write all
128 noise-map entries before the first readout.

``rst_n`` is also the reset of the peak stream, as a shared ARESETn is in
AXI4-Stream. A core reset can withdraw ``pk_tvalid`` before its handshake and
leave a spectrum without ``pk_tlast``. The stream's receiver must therefore be
reset by the same ``rst_n`` and ignore ``pk_tvalid`` while it is low. Likewise
the AXI4-Lite master should share ``axi_rst_n``, because an access in flight at
an AXI reset gets no response.

Raw record bus
==============

The 256-bit raw record bus from the ADC interface to the capture buffer crosses
our outline from west to east. ``raw_in`` enters on the west edge and
``raw_out`` leaves on the east edge, both on M4. Inside, the bus is registered
twice, once in the west column and once in the east column, and runs on M6 over
the macro field with repeaters in the channels between the banks. Pin to pin it
takes two ``clk`` cycles, within the three allowed. The bus has no reset. Each
side has a budget of 450 ps at our pins.

Pins and edges
==============

The ADC port, ``raw_in`` and ``scan_in`` are on the west edge, ``raw_out``, the
peak stream and ``scan_out`` on the east edge, and the register port, clocks,
resets and ``scan_en`` in the middle of the north edge. West and east
pins are on M4 and north pins on M5. The specification, section Floorplan, gives
the count on each edge. The south edge has no pins. The supply pins ``VDD`` and
``VSS`` are the M9 straps of the block's mesh.

The router uses the 2.16 um margin between the core and the die edge. On the
south side it runs 133 nets there, under the banks, on M2, M4 and M6 (run
route-04). These are scan hops between channels and the low bits of the raw bus.
They lie inside the die and pass the router's checks, but a parent that abuts
the south edge must keep its own shapes clear of them.

Signals use M1 to M7 inside the outline. M8 and M9 carry the supply mesh, so the
chip routes no signal over the block on those layers.

Scan
====

The scan ports are ``scan_in[15:0]`` on the west edge, ``scan_out[15:0]`` on the
east edge and ``scan_en`` on the north edge. Each of the 16 chains holds flops of
one clock domain only, and the netlist's chain list gives which chains belong to
``axi_clk``. The chains invert, so a chain of odd length delivers its input
inverted. ``scan_en`` must be held low in functional mode, because it opens
every clock gate and selects the scan path of every flop. The ``axi_clk`` chain
holds 145 flops and the fifteen ``clk`` chains 442 or 443 each.

Power and IR drop
=================

The block's static drop limit is 2% per rail, judged from our M9 supply pins at
the typical corner with 3 mW for each bank and 0.5 mW for the noise map on top
of the workload's power. Drops add through the hierarchy, so the chip's own grid,
from its bumps to our pins, must stay within the chip's total allowance less our
2%. The block itself takes 1.23% of its 2% budget at TT (8.6 mV on VDD, run
signoff-06), a margin of 0.77% within its own limit. The figure rests on the
typical SRAM views and is an estimate. The chip's M9 straps over the block
must continue ours, which are 1.6 um wide every 21.6 um, at the positions of
our layout.

Hand-off views
==============

``make views`` builds the views from the routed database into
``build/flow/scu/views/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - full layout, merged with the kit's cell layouts. The kit has no layout
       for its SRAMs, so their cells are empty.
   * - SPEF
     - extracted parasitics of the routed block
   * - LEF
     - abstract with pins, supply straps and routing obstructions
   * - netlist
     - final Verilog netlist with stitched scan chains, without and with
       supplies
   * - Liberty
     - timing models at SS, TT and FF, each written with its corner alone and
       without a driving cell at the ports
   * - SDC
     - constraints of the functional mode

The timing models hold the block's own 5% OCV in their setup and hold checks
but nominal delays on their clock-to-output arcs. The chip must therefore derate
the block's cell delays as it derates its own cells (``set_timing_derate
-cell_delay``), which changes only those arcs. ``make parent-timing`` times the
models in a parent that passes every port through, with the specification's
budgets counted from the mean clock arrival, and compares each port group with
the routed netlist at the same corner. On the route-04 layout every group meets
setup and hold, and the models lie within 0.5 ps of the netlist. Without the
derate on the model, its output paths read 17 to 32 ps better than the netlist
at SS.

``make check-lef-pins`` holds the abstract to the GDS. On route-04 its 852 pin
shapes (829 pins, the supply straps included) are pin shapes of the same layer
in the GDS, each pin carries its own label, and the two have the same size.

The macro timing in these views rests on typical-only SRAM models with a 10%
derate, so the macro paths in them are estimates.

Status
======

The block passes sign-off on its frozen outline (run signoff-06). The README
lists what is open.

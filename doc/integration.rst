=============================
Hessite-SCU integration notes
=============================

``scu`` is a flat hard block of 276.912 x 231.660 um with a row of eight SRAM
banks along its south edge and the readout logic in the strip above them. The
chip carries two instances, one for each detector gain channel. The outline was
frozen with the RTL (Hessite-SCU specification, section Derived sizes and
margins), and the ports and registers are specified in the Hessite-SCU interface
specification.

Figures that come from a layout name their run. They describe the layout of
route-06, the layout of release 1.0, which sign-off judged in signoff-10.
Release 1.1 is an ECO on that layout that adds 101 delay cells on the paths
between the two clock domains and moves or changes no other cell, pin or wire
of the clock trees (run eco-02). Release 1.2 is an ECO on the 1.1 layout that
adds the clipped-sample counter and spare cells and moves no cell (run eco-03),
signed off in signoff-16. The figures of route-06 therefore hold for releases
1.1 and 1.2 too, except where this document gives a figure of its own. Releases
2.0 and 2.2 of the 900 MHz grade are layouts of their own, and their sections
give their own figures.

Pins
====

Every signal pin is a 0.084 x 0.024 um shape at the die edge, on M4 on the west
and east edges and on M5 on the north edge. The south edge has no pins. The
positions below are pin centres along the edge, measured from the die's
south-west corner (y on the west and east edges, x on the north edge). The pins
of a group are packed rather than spread evenly. The closest are 0.096 um apart,
on every second track, with wider gaps between.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 22 24

   * - Interface
     - Pins
     - Edge
     - Layer
     - Span (um)
     - Closest pitch
   * - ``adc_data``, ``adc_start``
     - 41
     - west
     - M4
     - 90.540 to 100.428
     - 0.096 um
   * - ``raw_in``
     - 256
     - west
     - M4
     - 79.980 to 149.100
     - 0.096 um
   * - ``scan_in``
     - 16
     - west
     - M4
     - 9.276 to 222.396
     - 14.208 um
   * - ``raw_out``
     - 256
     - east
     - M4
     - 79.980 to 149.100
     - 0.096 um
   * - ``pk_tdata``, ``pk_tvalid``, ``pk_tlast``, ``pk_tready``
     - 131
     - east
     - M4
     - 170.316 to 208.812
     - 0.096 um
   * - ``scan_out``
     - 16
     - east
     - M4
     - 9.276 to 222.396
     - 14.208 um
   * - ``s_axi_*``
     - 106
     - north
     - M5
     - 38.508 to 52.236, and six pins at 237.888 to 238.368
     - 0.096 um
   * - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``
     - 4
     - north
     - M5
     - 128.460 to 128.748
     - 0.096 um
   * - ``scan_en``
     - 1
     - north
     - M5
     - 140.460
     -

The six register port pins at the east end of its range are the ones that no
logic uses (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_bresp[0]``
and ``s_axi_rresp[0]``, the last two tied low). ``scan_in[i]`` and
``scan_out[i]`` stand at the same height, so chain ``i`` crosses the block from
west to east.

The supply pins are the block's M9 straps. They run north to south over the
whole core, and VDD and VSS alternate every 10.8 um.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 16 24 24

   * - Net
     - Straps
     - Layer
     - Width
     - Left edges (x, um)
     - Extent (y, um)
   * - ``VDD``
     - 12
     - M9
     - 1.6 um
     - 20.16 to 257.76, every 21.6
     - 2.151 to 229.509
   * - ``VSS``
     - 13
     - M9
     - 1.6 um
     - 9.36 to 268.56, every 21.6
     - 2.151 to 229.509

Signals route on M1 to M7 inside the outline, and M8 and M9 carry the supply
mesh. The chip must route no signal through the outline on any layer. The
abstract's obstructions are the drawn shapes rather than one blockage per
layer, so a parent router sees gaps between them, and the parent floorplan
should place a routing blockage over the outline.

The raw record bus from the ADC interface to the capture buffer crosses the
block from ``raw_in`` to ``raw_out``. Inside, it is registered once in the west
column and once in the east column and runs on M6 over the macro field, so it
takes two ``clk`` cycles pin to pin, within the three allowed. It has no reset.

Clocks
======

``clk`` runs at 800 MHz. ``axi_clk`` must be ``clk`` divided by two in the chip
clock controller and rising with it, so that every rising edge of ``axi_clk``
coincides with a rising edge of ``clk`` at our pins. We time every path between
the two domains as one core period and use no synchronizers, so ``axi_clk`` must
never come from an unrelated or free-running source.

The crossing paths lie inside the block and do not show in its timing models,
so the parent cannot time them, and any skew between the two clock pins comes
out of their margins. The chip's clock tree must deliver ``clk`` and ``axi_clk``
within 50 ps of each other, either one first, at SS and FF and in scan shift as
well as in functional mode. The Hessite-SCU specification, section Clock pin
skew, derives the 50 ps and splits it into 20 ps of nominal balance and 30 ps of
variation on the unshared branches. The table gives the crossing margins of
release 1.2 that are left with the pins 50 ps apart (pin-skew run on the
parasitics of signoff-16). Release 1.1 left +4.4 and +5.2 ps of hold (eco-02).
The new counter registers added load to some leaves of the core clock tree,
which made those leaves' registers see their clock up to 3 ps later, so the
hold on the AXI registers into the core fell by about 2 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Crossing paths with the pins 50 ps apart
     - ``axi_clk`` 50 ps late
     - ``axi_clk`` 50 ps early
   * - hold at FF
     - +5.6 ps
     - +3.0 ps
   * - setup at SS
     - +487.4 ps
     - +442.7 ps

The layout of release 1.0 has only 20.7 ps of hold on these paths at FF and
needs the pins within 20 ps of each other.

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pins. The timing models carry that insertion delay in their arcs.
A chip register on the other side of a port should therefore see its clock edge
when our registers do, at the mean arrival after our clock pin. The table gives
it from an ideal edge at the pin. A ``BUFx2_ASAP7_75t_L`` driver at the pin, as
the block's own constraints assume, added about 12 ps for ``clk`` and 6 ps for
``axi_clk`` at SS, and about half that at FF (route-04).

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Mean arrival at SS (route-06)
     - Mean arrival at FF (route-06)
   * - ``clk``
     - 1.25 ns
     - 30 ps, 8 ps
     - 240.3 ps
     - 147.9 ps
   * - ``axi_clk``
     - 2.5 ns
     - 60 ps, 8 ps
     - 253.1 ps
     - 150.1 ps

The registers of each interface are balanced to their clock's mean. No register
on a port path lies more than 7.9 ps from it at SS or 10.5 ps at FF (route-06,
at registers of the raw bus). The table gives the clock arrival at the
registers behind each interface.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Interface
     - Registers
     - Arrival at SS (route-06)
     - Arrival at FF (route-06)
   * - ``adc_*``, ``raw_in`` (in)
     - 297
     - 240.1 to 248.2 ps
     - 145.9 to 152.1 ps
   * - ``raw_out`` (out)
     - 256
     - 236.0 to 246.0 ps
     - 146.4 to 158.4 ps
   * - ``pk_tready`` (in)
     - 8
     - 239.4 to 240.0 ps
     - 147.5 to 148.3 ps
   * - ``pk_tdata``, ``pk_tvalid``, ``pk_tlast`` (out)
     - 471
     - 235.2 to 241.7 ps
     - 146.2 to 150.8 ps
   * - ``s_axi_*`` (in)
     - 91
     - 251.9 to 258.4 ps
     - 148.2 to 153.7 ps
   * - ``s_axi_*`` (out)
     - 39
     - 251.9 to 258.4 ps
     - 148.2 to 153.7 ps

These figures were measured on the route-06 database with the parasitics of the
final timing and the constraints of the timing models. In scan shift both clock
ports carry the same 100 MHz scan clock.

Resets
======

``rst_n`` and ``axi_rst_n`` come from the chip's reset controller, asserted and
released synchronously to ``clk`` and ``axi_clk``. They are timed as inputs of
their own clocks, with the budgets of the interface specification (450 ps and
1,000 ps). Each must be held low for at least two cycles of its clock, and
either may be asserted alone. After power-up both must be asserted. The resets
are synchronous, so both clocks must run while they are low. A domain is in
reset from the edge after the one that first samples its reset port low,
through the first edge that samples it high again.

No port accepts a transfer while the logic behind it is in reset. The table
gives what each interface does while one domain is in reset and the other runs.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Interface
     - Core in reset (``rst_n``)
     - AXI in reset (``axi_rst_n``)
   * - ADC port
     - ignored
     - summed as usual, with the parameters that the run latched at START
   * - peak stream
     - ``pk_tvalid`` low, records not yet transferred are lost
     - streams as usual, but a readout that has not yet started waits for the
       AXI reset to end
   * - register port
     - accesses to CONTROL, STATUS and the counters held off with their ready
       low, until one core edge after the reset ends. Other registers and
       noise-map writes are served.
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
       and ``s_axi_rvalid`` low, and an access in flight gets no response
   * - raw record bus
     - unaffected
     - unaffected

When ``rst_n`` is first sampled high again at core edge ``t``, accesses to the
core-owned registers are taken again at ``t+2``, and the block clears its
spectrum and reports IDLE at ``t+4105``. The noise map keeps its contents
through either reset, but it is unknown after power-up, so software must write
all 128 entries before the first readout.

``rst_n`` is also the reset of the peak stream, as a shared ARESETn is in
AXI4-Stream. A core reset can withdraw ``pk_tvalid`` before its handshake and
leave a spectrum without ``pk_tlast``, so the stream's receiver must be reset
by the same ``rst_n`` and ignore ``pk_tvalid`` while it is low. The AXI4-Lite
master should share ``axi_rst_n`` too, because an access in flight at an AXI
reset gets no response.

Clipped ADC samples
===================

From release 1.2 each instance counts, in ADC_CLIPS (0x02C), the samples of the
current run that its ADC delivered at code 0x000 or 0x3FF, the two ends of its
range. Only the samples that the block adds into the spectrum are counted, so a
count of 0 means that no sum of that run holds a clipped sample. A nonzero count
means that some sums of that channel are distorted. The count does not say
which bins, so it serves to choose a channel for the whole run.

With the two instances, the firmware handles each run as follows:

1. It starts the run on both instances as usual.
2. When an instance sets STATUS.DONE, it reads ADC_CLIPS together with
   RECORDS_SUMMED and the other counters of that instance, before the next
   START, which clears them.
3. It takes the spectrum of a channel whose count is 0. Where one channel
   counts clipped samples, it uses the other channel for that run. Where both
   do, neither spectrum is free of clipped samples.

For example, a strong peak that drives the high-gain channel's ADC to 0x3FF in
12 samples of a run leaves ADC_CLIPS at 12 on that instance. With 0 on the
low-gain instance, the firmware takes the low-gain spectrum for that run.

The count of a run is final before the core enters READOUT, and it holds until
the next START or core reset. A read during SUMMING returns the count so far.
Like the other counters, ADC_CLIPS is held off during a core reset, reads 0
after it, and is left alone by an AXI reset. A sample whose true value lies on
an end code counts as well, since the block cannot tell it from a clipped one.
The count wraps at 2^32. At four samples a cycle that takes more than 1.19 s at
900 MHz (1.34 s at 800 MHz) of input clipped in every lane, and only then could
a clipped run read 0. The exact timing is in the interface specification,
section Timing at the register port. From release 2.1 STATUS.CLIPPED and the
CLIPPED bit of every peak record answer the same question, and no wrap can hide
it (section `Release 2.1`_).

Scan
====

The block has 16 scan chains, each of flops on one clock only, stitched by
location after placement and reordered by clock leaf after the clock tree. ``scan_in[i]`` and ``scan_out[i]`` are the ends of
chain ``i``. The scan flops have only an inverted output, so a chain of odd
length delivers its input inverted.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Chains
     - Clock
     - Flops each (release 1.2, eco-03)
     - At ``scan_out``
   * - 0
     - ``clk``
     - 442
     - as shifted in
   * - 1, 2, 5, 7, 8, 10 to 13, 15
     - ``clk``
     - 443
     - inverted
   * - 3, 6, 9
     - ``clk``
     - 444, 448, 470
     - as shifted in
   * - 4
     - ``clk``
     - 445
     - inverted
   * - 14
     - ``axi_clk``
     - 145
     - inverted

The 35 registers of release 1.2 joined the chains of their nearest ``clk``
registers, so chains 3, 4, 6 and 9 grew by 1, 2, 5 and 27 flops. At 100 MHz the
longest chain, chain 9, loads in 4.70 us (4.43 us in releases 1.0 and 1.1). ``scan_en`` enters on the north
edge and is buffered as a tree inside the block. It selects the scan input of
every flop and opens every clock gate, so it must be held low in functional
mode. The constraints hold it at a constant in both modes, low in the
functional mode and high in scan shift, so its transitions are timed in neither.
The tester should therefore change it only while both clocks are stopped.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Scan shift constraint
     - Value
   * - ``clk`` and ``axi_clk``
     - one 100 MHz clock (10 ns) on both ports, with the functional
       uncertainties
   * - ``scan_en``
     - held high
   * - ``scan_in`` input delay, ``scan_out`` output delay
     - 0 to 2,500 ps, a quarter of the shift period, from the mean clock arrival
   * - other ports
     - the functional budgets, against the 10 ns clock
   * - hold at FF
     - met in the shift mode as in the functional one (+7.3 ps, signoff-10)

In the functional mode the scan ports take the budget of the core inputs
(450 ps), so that the chain ends stay timed.

Power and IR drop
=================

The block's static drop limit is 2% per rail, judged from its M9 supply pins at
the typical corner. Drops add through the hierarchy, so the block takes its 2%
out of the chip's budget, and the chip's own grid, from its bumps to our pins,
must stay within the chip's total allowance less that 2%. The chip's M9 straps
over the block must continue ours, at the positions given in section Pins.

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - Rail
     - Limit at 0.7 V
     - Measured at TT (signoff-16)
     - Left
   * - ``VDD``
     - 2% (14 mV)
     - 1.21% (8.5 mV)
     - 0.79%
   * - ``VSS``
     - 2% (14 mV)
     - 0.98% (6.8 mV)
     - 1.02%

The notes of releases 1.0 and 1.1 gave the block's power as 53.7 mW. That figure counts the macros
twice: once by their Liberty views and once by the macro powers below, which
sign-off adds on top for the drop. The block's own power on the workload at TT
is the logic and the macros' views. The table breaks down sign-off's figures of
release 1.2 (signoff-16, ``make power-breakdown`` from sign-off's power of each
instance).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Part
     - Cells
     - Power
   * - clock tree (tree buffers and clock gates)
     - 434
     - 1.74 mW
   * - registers
     - 6,860
     - 3.03 mW
   * - hold buffers and the ECOs' delay cells
     - 3,931
     - 0.42 mW
   * - other logic
     - 21,415
     - 2.40 mW
   * - logic in all
     -
     - 7.59 mW
   * - macros, by their typical Liberty views
     - 9
     - 21.68 mW
   * - block power (logic and macro views)
     -
     - 29.26 mW
   * - macro allowance of the specification, added for the drop
     -
     - 24.50 mW
   * - total that the drop was judged with
     -
     - 53.76 mW

The drop is judged with both the macros' views and the allowance, which is
conservative. The macro powers are assumed and the macros have typical-only
views, so the power and the measured drop are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - Power each
     - Count and total
   * - ``fakeram7_2048x39`` (spectrum bank)
     - 3 mW
     - 8, 24 mW
   * - ``fakeregfile_128x64`` (noise map)
     - 0.5 mW
     - 1, 0.5 mW

Spare cells
===========

Release 1.2 places 360 spare cells in 36 clusters for later metal-only changes
(specification, section Spare cells). Each cluster holds two ``INVx1``, a
``NAND2x1``, a ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, a ``BUFx2``, an
``AO22x1`` (a 2:1 mux with one of the inverters) and a ``DFFHQNx1``, all named
``spare_N_K``, with every input tied low by the cluster's ``spare_N_tie``
(``TIELOx1``) on net ``spare_N_low`` and every output open. The clusters stand in
two rows across the readout strip, 30.33 um apart, and five down each of the
four channels between the banks of a pair, 32.4 um apart.

A metal-only change disconnects the inputs that it needs from ``spare_N_low``,
wires them and the output in the metal layers, and leaves the unused cells tied.
The flop is a plain flop without scan, so a register made from it is not on a
scan chain, and its clock must be taken from a leaf net of the tree nearby. The
cells are marked dont_touch, so repair leaves them alone. No metal-only change
has been made with them yet.

Hand-off views
==============

``make clip-views`` builds the views of release 1.2 from the ECO's database into
``build/eco12/scu/views/``. The views of releases 1.0 and 1.1 are built at their
own commits. The crossing paths are not in the timing models, so the models of
the releases differ only by small amounts, and ``make parent-timing`` checks
each set against its own netlist.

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
     - abstract with pins, supply straps and the drawn obstructions
   * - netlist
     - final Verilog netlist with stitched scan chains, without supplies
       (``scu.v``) and with them (``scu_pg.v``)
   * - Liberty
     - timing models at SS, TT and FF, each written with its corner alone and
       without a driving cell at the ports
   * - SDC
     - constraints of each mode as read on the routed layout: the functional
       mode (``scu.sdc``), from which the timing models were written, and scan
       shift (``scu_shift.sdc``). They are the 1.0 constraints in both
       releases, without the 50 ps of inter-clock uncertainty that the block is
       signed off with, because a parent that times the block flat has the real
       skew in its own clock arrivals.

The timing models hold the block's own 5% OCV in their setup and hold checks
but nominal delays on their clock-to-output arcs. The chip must therefore derate
the block's cell delays as it derates its own cells (``set_timing_derate
-cell_delay``), which changes only those arcs.

The SRAM macros have typical-only Liberty views, and the same view stands in at
every corner. The block's constraints derate the macros by 10% instead of 5%
for that reason, so a read takes 218 x 1.1 = 240 ps and each input needs 55 ps
of setup and hold. Every figure that passes through a macro, in the models and
in the run records, is therefore an estimate.

Every wire of the block lies inside its core. The router once used the 2.16 um
margin south of the core as a channel under the banks (133 nets in route-04),
because the banks stand on the core edge and block M1 to M4. The floorplan now
puts a routing blockage on M2 to M7 over that margin, so no block wire runs
there (route-05), and the parent's wires along the south edge meet none of the
block's. The parent must still keep its signals off the whole outline, as
section Pins says, because the abstract's obstructions are drawn shapes and do
not cover the margins.

The table gives which views a parent flow has read and timed. These checks run
in ``make signoff`` on the views of release 1.2 and passed in signoff-16, as
they passed on the views of releases 1.0 and 1.1 in signoff-14.

.. list-table::
   :header-rows: 1
   :widths: 18 48 34

   * - View
     - Read and timed at a parent
     - Not yet used
   * - Liberty (SS, TT, FF)
     - timed as the only cell of a parent that passes every port through
       (``make parent-timing``). All seven port groups meet setup and hold, at
       most 0.2 ps better than the routed netlist.
     - timing inside a real parent
   * - netlist and SPEF
     - timed flat in the same parent as the reference for the models
       (``make parent-timing``), and linked by ``make check-views``
     - flat timing inside a real parent
   * - LEF
     - read back for its size and pins against the RTL (``make check-views``),
       and its 852 pin shapes matched to the GDS (``make check-lef-pins``)
     - placement and routing in a parent floorplan
   * - GDS
     - its pins and labels matched to the LEF (``make check-lef-pins``), and
       the block's DRC and LVS at sign-off
     - merging into a parent layout
   * - SDC
     - read onto the netlist by ``make check-views``
     - any parent
   * - netlist with supplies
     - not read by any check
     - LVS at a parent

900 MHz grade
=============

Release 2.0 is a 900 MHz grade of the block for a 3.6 GS/s ADC. It has the function, register
map, ports, outline, pins and supply straps of release 1.2, so a chip places either grade on the
same site, with the same wiring to its pins. What a chip must change to use it is the clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Mean arrival at SS (signoff-19)
     - Mean arrival at FF (signoff-19)
   * - ``clk``
     - 1.111 ns
     - 30 ps, 8 ps
     - 243.7 ps
     - 149.5 ps
   * - ``axi_clk``
     - 2.222 ns
     - 60 ps, 8 ps
     - 245.0 ps
     - 145.4 ps

``axi_clk`` is still ``clk`` divided by two in the chip clock controller, rising with it, and the
two pins may still be up to 50 ps apart, either one first, in both modes. With the pins 50 ps apart
the grade's crossings keep at least +22.8 ps of hold at FF and +254.0 ps of setup at SS (pin-skew
run on the parasitics of signoff-19), so the grade has more hold margin there than release 1.2.
The port budgets in ps are those of section Clocks and count from the mean arrivals above. Scan
shift runs at 100 MHz as before.

The power on the workload at TT is higher, and the drop is judged with the specification's macro
powers scaled to 900 MHz (3.375 mW a bank, 0.5625 mW for the noise map). The table breaks down
sign-off's figures of the grade (signoff-19, ``make g900-power``).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Part
     - Cells
     - Power
   * - clock tree (tree buffers and clock gates)
     - 507
     - 2.18 mW
   * - registers
     - 6,860
     - 3.45 mW
   * - hold buffers
     - 3,127
     - 0.41 mW
   * - other logic
     - 21,805
     - 2.55 mW
   * - logic in all
     -
     - 8.60 mW
   * - macros, by their typical Liberty views
     - 9
     - 24.22 mW
   * - block power (logic and macro views)
     -
     - 32.82 mW
   * - macro allowance, scaled to 900 MHz
     -
     - 27.56 mW
   * - total that the drop was judged with
     -
     - 60.38 mW

The static drop is 1.53% on ``VDD`` and 1.58% on ``VSS`` at TT, within the block's 2%, so the chip's
grid over the block keeps 0.42% less of its share than with release 1.2. These are estimates for
the reasons given in section Power and IR drop.

The grade's spare cells differ from those of release 1.2. There are 36 clusters of the same ten
cells, placed by the flow over the readout strip, the four channels and the two side columns, and
each cluster's flop is an ``SDFHx1`` scan flop on a chain and on a clock leaf, with D tied low by
the cluster's tie cell and its QN driving the next flop's scan input. A metal-only change that uses
the flop rewires only D and QN, and keeps the flop's scan input, scan enable and clock, so the
chain and the tree stay as they are. Where QN is taken for logic, the chain still reads the flop.

``make g900-views`` builds the grade's hand-off views into ``build/scu900/scu/views/``, with the
same contents as section Hand-off views. Their functional SDC leaves out the 50 ps allowance, as
the release 1.2 views do, and the 2.0 views' scan shift SDC keeps it. ``make g900-checks`` reads
them back, times them at a parent against the routed netlist at SS, TT and FF (all seven port
groups meet setup and hold, the models at most 0.2 ps from the netlist) and matches the LEF's pins
to the GDS.

Release 2.1
===========

Release 2.1 is the 900 MHz grade with the run's quality flags in every peak
record. It is a metal-only change of the release 2.0 layout, so the outline,
pins, supply straps, clocks, constraints and port budgets are those of release
2.0, and nothing changes at the pins. A chip that carries release 2.0 takes 2.1
on the same site with the same wiring. The 800 MHz grade stays at release 1.2.

The records keep bits 119:0 as before. The top byte, which earlier releases
send as zero, now carries a format field and four flags of the run whose
spectrum the record belongs to. The interface specification, section Peak
stream, defines them.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - ``pk_tdata`` bits
     - Release 2.1
     - Releases 1.0 to 2.0 (800 MHz grade at 1.2)
   * - 127:124
     - FORMAT, 1
     - 0
   * - 123:120
     - CLIPPED, STOPPED, FRAMING, SHORT
     - 0, no flags
   * - 119:0
     - centroid, width, area, height
     - the same

What changes for the chip is the receiver of the peak stream. It reads FORMAT
and, when it is 1, the four flags, which mean what the STATUS bits of the same
names mean. With FORMAT 0 the records carry no flags, so the firmware reads
STATUS and ADC_CLIPS over the register port as in section Clipped ADC samples.
A receiver that may meet either grade must handle both formats. A spectrum
without peaks sends no record and so no flags, and the firmware learns of such
a run from STATUS (NO_PEAKS and the flags) as before.

For example, with both gain channels on release 2.1, a run that drives the
high-gain ADC to 0x3FF sends records with a top byte of 0x18 on that channel and
0x10 on the low-gain channel, and the capture path takes the low-gain spectrum
for that run without a register access.

Bits 123:120 are constant in release 2.0 and switch in 2.1, so the chip times
them with the 2.1 timing models, against the same 550 ps output budget as the
rest of the stream. ``make eco21-views`` builds the 2.1 views into
``build/eco21/scu/views/`` with the contents of section Hand-off views. Both of
their SDC files, functional and scan shift, leave out the 50 ps between the
clock pins, because a parent that times the block flat has the real skew in its
own clock arrivals; the 2.0 shift SDC kept it. ``make eco21-checks`` reads the
views back, times them at a parent against the routed netlist (the models
within 0.2 ps at SS, TT and FF) and matches the LEF's pins to the GDS. The flags change only while no record is on offer, so the
receiver takes the top byte at a transfer, like the rest of the record.

Release 2.2
===========

Release 2.2 is a new base-layer layout of the 900 MHz grade that draws less power and holds fewer
cells than release 2.1. Its RTL adds clock gates on the noise map's read and write clocks and
changes nothing else (Hessite-SCU specification, section Power and area recovery (release 2.2)).
The function and the register map are those of release 2.1, and the records keep FORMAT 1 and the
flags of section `Release 2.1`_. The outline, pins, constraints and port budgets are those of
release 2.1 too, and the supply grid is built with the same settings. Sign-off's frozen table
found no change of ports, pins, pin order or outline against the 1.2 layout, whose pins 2.0 and 2.1
share. A chip that carries release 2.1 therefore takes 2.2 on the same site with the same wiring to
its pins. What it must change is the GDS and every other view, and its clock balance moves by the
few picoseconds given below. The 800 MHz grade stays at release 1.2.

The figures of 2.2 in this section are from signoff-29, the sign-off of the 2.2 layout, unless
another run is named. Those of 2.1 are from signoff-22 and from its power breakdown in power-01.

The periods, uncertainties and port budgets are those of section `900 MHz grade`_. ``axi_clk`` is
still ``clk`` divided by two, and the two pins may still be up to 50 ps apart. The clock tree of
2.2 reaches the registers 2.4 to 5.9 ps earlier than that of 2.1, within the 10 ps that the release
allows.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Mean arrival at SS (2.1, 2.2)
     - Mean arrival at TT (2.2)
     - Mean arrival at FF (2.1, 2.2)
   * - ``clk``
     - 243.8 ps, 237.9 ps
     - 179.4 ps
     - 149.6 ps, 146.5 ps
   * - ``axi_clk``
     - 245.0 ps, 240.4 ps
     - 178.9 ps
     - 145.4 ps, 143.0 ps

A chip balanced to the arrivals of 2.1 can keep its balance. Our registers then see their edge
up to 5.9 ps before the chip's at SS and 3.1 ps before at FF. That takes up to 5.9 ps from the
chip's side of each input budget at SS and up to 3.1 ps of hold from each output path at FF, and
the parent timing below includes it.

The port registers lie within 7.5 ps of the mean of ``clk`` at SS and 8.9 ps at FF (2.1: 11.6 ps),
and the ``axi_clk`` port registers within 4.3 ps of theirs. The latest is ``raw_west[79]`` of the
raw bus. The last flop of scan chain 1, ``sum_q[33]`` of bank 7, which drives ``scan_out[1]``,
sits behind the pair gate and the bank's sum gate and came 15.8 ps late, so the ECO hangs it on the
sum gate's output ahead of its leaf buffer (run g22-04). The timing models follow the routed
netlist, so a parent that times with them sees each register where it is.

With the clock pins 50 ps apart the crossings keep +26.9 ps of hold at FF with ``axi_clk`` late
and +23.6 ps with it early, and +296.1 ps and +210.3 ps of setup at SS (``make g22-crossing`` on
the parasitics of signoff-29). Release 2.1 kept +22.7 ps and +253.9 ps. The 50 ps that the chip
must meet is unchanged, and the 1.0 layout still fails by 29.3 ps.

``make parent-timing-21`` builds the pass-through parent for 2.1, at the grade's periods and at the
clock insertion that 2.1's netlist measured, and times it with 2.2's models in place of 2.1's.
Every port group meets setup and hold at SS, TT and FF. The worst slack is +53.4 ps at SS,
+33.5 ps at TT and +20.5 ps at FF, in each case the hold of the register port's inputs. The setup
slack of five groups moves by more than 30 ps at SS, as the table gives. Every hold slack at SS
lies within -13.0 ps and +10.4 ps of its value with 2.1's models.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports, setup at SS
     - Slack with 2.1's models
     - Slack with 2.2's models
   * - ``adc_*``, ``raw_in`` (in)
     - +445.9 ps
     - +347.4 ps
   * - ``pk_tready`` (in)
     - +160.8 ps
     - +265.0 ps
   * - ``s_axi_*`` (in)
     - +641.1 ps
     - +564.2 ps
   * - ``raw_out`` (out)
     - +335.8 ps
     - +368.9 ps
   * - ``rst_n``, ``axi_rst_n``
     - +439.3 ps
     - +407.4 ps

The block draws 28.869 mW on the workload at TT without the macro allowance, 3.951 mW less than
2.1. Most of it (3.466 mW) is the noise map's view, whose clocks now stop outside its reads and
writes. No class of the logic and no macro view draws more than in 2.1, and every bank's view is
within 0.001 mW of its 2.1 figure. The table gives the breakdown (``make g22-power``).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - Release 2.1
     - Release 2.2
   * - clock tree buffers and inverters
     - 2.054 mW
     - 1.874 mW
   * - clock gates
     - 0.131 mW
     - 0.128 mW
   * - registers
     - 3.453 mW
     - 3.385 mW
   * - hold and delay cells
     - 0.409 mW
     - 0.282 mW
   * - other logic
     - 2.555 mW
     - 2.446 mW
   * - logic in all
     - 8.601 mW
     - 8.115 mW
   * - each bank's view
     - 2.556 to 2.558 mW
     - 2.556 to 2.558 mW
   * - the eight banks' views
     - 20.452 mW
     - 20.454 mW
   * - noise map's view
     - 3.766 mW
     - 0.300 mW
   * - macro views in all
     - 24.219 mW
     - 20.754 mW
   * - block power (logic and macro views)
     - 32.820 mW
     - 28.869 mW
   * - macro allowance, scaled to 900 MHz
     - 27.563 mW
     - 27.563 mW
   * - total that the drop was judged with
     - 60.382 mW
     - 56.431 mW

Leakage is 1.232 mW (2.1: 1.242 mW). The static drop at TT is 1.27% on ``VDD`` (8.90 mV at
``rebuffer313``, at 15.7, 3.5 um in the south-west corner) and 1.25% on ``VSS`` (8.76 mV at
``clkbuf_0__07248_``, the clock buffer behind pair 3's gate, at 221.1, 94.5 um), against 1.53% and
1.58% in 2.1. Both are within the block's 2%, which the block still takes from the chip's budget
as section `Power and IR drop`_ says. Power and drop rest on typical-only macro views and are
estimates.

The spare cells are those of release 2.0, and each of the four clusters nearest the register port
also holds an ``SDFHx1`` on ``axi_clk``, 364 cells in all. A metal-only change of the AXI logic
therefore has flops of its own clock near the register port. Every spare flop hangs on a clock leaf
that also clocks working registers. The flow moved 13 of them off leaves of their own onto leaves
behind clock gates, and ``reports/spare_leaves.rpt`` of the build names each with its leaf and
gate. A metal-only change that uses one of these 13 gets a clock that stops with that gate.

``make g22-views`` builds the views of 2.2 into ``build/scu22/scu/views/``, with the contents of
section `Hand-off views`_. As in 2.1, neither SDC file carries the 50 ps between the clock pins.
``make g22-checks`` reads the views back and times them at a parent against the routed netlist at
the grade's periods, where the models lie within 0.2 ps of the netlist at SS and TT and within
0.1 ps at FF. It also matches all 852 pin shapes of the LEF to the GDS. Only these checks time the
models at the grade's periods. The parent timing of ``make g900-checks`` and ``make eco21-checks``
still runs at the 800 MHz periods.

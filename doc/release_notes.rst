=========================
Hessite-SCU release notes
=========================

Release 2.2
===========

Release 2.2 is a new base-layer layout of the 900 MHz grade that draws 3.951 mW less than release
2.1 on the workload at TT, without the macro allowance, and holds 1,362 fewer cells. The function,
the register map and the records (FORMAT 1 with the run's flags) are those of release 2.1, and so
are the outline, pins, supply grid settings, constraints and port budgets. A chip therefore takes
2.2 on the same site with the same wiring and a new GDS and views, and its clock balance moves by
less than 6 ps. The 800 MHz grade stays at release 1.2. Sign-off gives SIGNOFF PASS with every goal
of the release met (signoff-29).

What changed
------------

* RTL: the noise map's read clock and write clock each pass a clock gate, enabled by the
  registered port enable that the macro samples on the same edge (commit ``81043f2``). The map
  was clocked on every edge before, and its view charges each edge. The locked bench passes
  unchanged.
* Layout: the 2.0 flow with the settings of ``flow/scu/grade_22.tcl``.

  * The noise map's gates stay out of the tree build with their macro and are built as ``ICGx5``
    cells.
  * Hold repair may use the delay cells ``HB1xp67`` to ``HB4xp67``, which the don't-use list had
    barred. Every repair aims at 8 ps of hold at FF and pads no end that meets it, and the stages
    that repair read 67 ps of hold uncertainty between the two clocks, so that the crossings keep
    15 ps with the pins 50 ps apart.
  * The ECO on the routed database sets SLVT cells with more than 100 ps of setup slack back to
    LVT, takes the leaf buffer of a port register more than 12 ps late one size up (and at the
    largest size moves the register to the net ahead of it), and spreads
    the 43 logic cells of the south-west corner to lower the static drop.
* Spare cells: each of the four clusters nearest the register port gains an ``SDFHx1`` on
  ``axi_clk`` (364 cells in all), and every spare flop hangs on a clock leaf that also clocks
  working registers. In 2.0 and 2.1 every spare flop was on ``clk``, and 5 of their 25 leaves
  clocked nothing else.
* Build: ``rtl/`` holds the 2.2 RTL, and releases 2.1 and older are built from copies patched
  back (``eco/rtl21.patch``, then ``eco/rtl20.patch``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.2
   * - power at TT without the allowance (logic, macro views)
     - 32.820 mW (8.601, 20.452 banks, 3.766 noise map)
     - 28.869 mW (8.115, 20.454 banks, 0.300 noise map)
   * - power with the allowance, leakage
     - 60.382 mW, 1.242 mW
     - 56.431 mW, 1.232 mW
   * - setup at SS, hold at FF
     - +32.7 ps, +8.0 ps
     - +37.2 ps, +8.0 ps
   * - accumulate loop at SS, FF
     - +62.4 ps, +28.7 ps
     - +89.9 ps, +25.8 ps
   * - crossings with the pins 50 ps apart (hold at FF, setup at SS)
     - +22.7 ps, +253.9 ps
     - +23.6 ps, +210.3 ps
   * - mean arrival of ``clk`` at SS, FF
     - 243.8 ps, 149.6 ps
     - 237.9 ps, 146.5 ps
   * - mean arrival of ``axi_clk`` at SS, FF
     - 245.0 ps, 145.4 ps
     - 240.4 ps, 143.0 ps
   * - port-register skew at SS (goal 15 ps, limit 55.6 ps)
     - 11.6 ps
     - 7.5 ps (8.9 ps at FF)
   * - static drop VDD, VSS
     - 1.53%, 1.58%
     - 1.27%, 1.25%
   * - cells at synthesis, placed and routed
     - 26,093, 32,299
     - 26,045, 30,937
   * - cell area, SLVT share
     - 5,047 um2, 8.7%
     - 4,897 um2, 7.6%
   * - hold and delay cells: crossing, port, macro, other
     - 479, 1,046, 601, 1,001 (3,127)
     - 184, 563, 417, 401 (1,565)
   * - worst slew at SS (limit 320 ps)
     - 248.5 ps
     - 261.3 ps
   * - spare cells
     - 360, 17 used by the 2.1 ECO
     - 364, none used

The 2.1 figures are from signoff-22, with its power breakdown from power-01. The 2.2 figures are
from signoff-29 and from ``make g22-power``, ``make g22-hold`` and ``make g22-crossing`` on its
parasitics. 1,466 of the 2.2 hold and delay cells are delay cells. A second near-identical run
(``make g22-near``, placement density 0.61) counts 168, 492, 416 and 380 hold and delay cells by
class (1,456) on its own flow parasitics. In signoff-29 the mutants score 100% (control 95%), the
coverage 99.4% of lines and 99.1% of branches, all 8 faults are caught, and the router leaves no
violation. DRC and LVS pass. Power and drop rest on typical-only macro views and are estimates.

How it is built
---------------

The release is the commit that the README names as release 2.2. ``make signoff`` from a clean
checkout of it rebuilds 1.0, 1.1 and 1.2 to their checksums and signs off release 1.2 with
``signoff/scu.toml``. It then builds the 2.2 layout into ``build/scu22``, checks its
``final.def`` against ``eco/scu22.sha256`` and signs it off with ``signoff/scu_900.toml``, with
every own check (``make g22-checks``, ``g22-crossing``, ``g22-power`` and ``g22-hold``).
``make signoff-21`` rebuilds 2.0 and 2.1 to their checksums and signs off 2.1 with
``signoff/scu_900_21.toml``, then times a parent built for 2.1 with the 2.2 views (ECOs on the
released layouts, section Releases 2.0 and 2.1 after release 2.2). Sign-off of the 2.2 layout
gave SIGNOFF PASS with 30 checks passed (signoff-29). From a clean checkout of ``673a9ff``,
``make signoff`` gave SIGNOFF PASS on both configurations with every own check in 56 minutes
(signoff-30), and the release run passed the release bars (signoff-31).

What stays open
---------------

* The macros have typical-only views, so the power and the static drop are estimates.
* Sign-off's DRC runs its deck on a sample of the windows, 135 of the 672 in the default draw.
  Two more draws, with seeds 2 and 3, passed on the released layout, 244 windows together
  (drc-23).
* The parent timing of the 2.0 and 2.1 checks (``make g900-checks``, ``make eco21-checks``) still
  times the 900 MHz views at the 800 MHz periods. Only the checks of 2.2 use the grade's periods.
* The run controller's 403 registers on the ungated ``clk`` root change in 0.4% of cycles and draw
  0.456 mW. Finer gating of them was not done, because the power goal was met with about 0.9 mW
  to spare.
* The router's own power recovery at global route resized nothing, because it took every move
  back (g22-02).
* The points of release 2.1 on the records' flags hold for 2.2, since the function is the same.

Release 2.1
===========

Release 2.1 is the 900 MHz grade with the run's quality flags in every peak record. The top byte of
``pk_tdata``, which earlier releases send as zero, carries FORMAT 1 in bits 127:124 and STATUS's
SHORT, FRAMING, STOPPED and CLIPPED of the run in bits 120 to 123, and STATUS gains bit 9,
CLIPPED. Bits 119:0, the registers otherwise, the ports, pins, outline, clocks and constraints are
those of release 2.0, so a chip takes 2.1 on the same site, and its stream receiver reads the new
byte. The 800 MHz grade stays at release 1.2 and sends FORMAT 0.

What changed
------------

* RTL: the CLIPPED register in the run controller, STATUS bit 9 and the record's top byte, straight
  from the flag registers, which cannot change while a spectrum's records leave.
* Layout: a metal-only ECO of the 2.0 layout. 17 spare cells in seven of the 36 clusters take the
  new logic (CLIPPED's flop and next state, the STATUS term, the flags' true values and one
  repeater a flag), and the port buffers that 2.0 drove from tie cells take the flags and FORMAT.
  36 nets are routed again on M2 to M5, every other wire stays, and the masks from V5 up are those
  of 2.0.
* Verification: the model and bench check every record's flags and the landing edge of CLIPPED
  and ADC_CLIPS, and a proof covers the counter's top bits and wrap and the flag's stickiness.
* Views: the shift-mode SDC of the views leaves out the 50 ps between the clock pins, as the
  functional one does.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup at SS, hold at FF
     - +32.8 ps, +8.0 ps
     - +32.7 ps, +8.0 ps
   * - flag pins, setup at SS
     - constant
     - at least +146.5 ps
   * - crossings with the pins 50 ps apart (hold at FF, setup at SS)
     - +22.8 ps, +254.0 ps
     - +22.7 ps, +253.9 ps (STATUS bit 9: +43.6 ps of hold)
   * - cells added, removed, moved, resized; nets routed again
     - new layout
     - 0, 0, 0, 0; 36
   * - changes on V5 and above against 2.0
     - new layout
     - none
   * - power at TT, static drop VDD and VSS
     - 60.38 mW, 1.53%, 1.58%
     - 60.38 mW, 1.53%, 1.58%
   * - spare cells left
     - 324 gates and flops, 36 ties
     - 307 of the 324 gates and flops (the 36 ties aside)

The 2.0 figures are from signoff-19 and the 2.1 figures from signoff-22 (eco21-01 for the flag
pins). Power and drop rest on typical-only macro views and are estimates.

How it is built
---------------

The release is the commit that the README names as release 2.1. ``make signoff`` from a clean
checkout of it rebuilds 1.0, 1.1, 1.2 and 2.0 to their checksums, signs off release 1.2 with
``signoff/scu.toml``, then runs the ECO on the 2.0 layout into ``build/eco21`` and signs off 2.1
with ``signoff/scu_900.toml``, with the own checks, the crossing report, the pin-skew run and the
power breakdown of each (ECOs on the released layouts, section Release 2.1 ECO). Both
configurations gave SIGNOFF PASS in that run, and release 2.1 passed the release bars
(signoff-23, signoff-24).

What stays open
---------------

* Sign-off's DRC runs its deck on a sample of the windows. Three draws together covered 246 of
  the 672 windows and 88% of the changed nets' wire, with every spare cell used and both branch
  taps (drc-21), not all of it.
* The map_lock mutant survives: its stuck enable shows at no port, which the proof of the
  run controller shows.
* The project's own equivalence tool gave no answer on the ECO's netlist; sign-off's equivalence
  and RTL checks prove it.
* FRAMING never shows alone in a record, because the first framing error after an accepted strobe
  always cuts that strobe's record short and sets SHORT too.
* The open points of release 2.0 hold for 2.1, except the views' shift SDC.

Release 2.0
===========

Release 2.0 is a 900 MHz grade of the block, for a 3.6 GS/s ADC. It is a new layout of the
release 1.2 design, signed off at 1.111 ns on the core clock and 2.222 ns on the AXI clock, on the
outline and pins of release 1.2. The function, the register map with ADC_CLIPS, the ports and
every pin's shape and position are unchanged, so the chip can place either grade on the same site.
Release 1.2 stays the 800 MHz product, and both are built and signed off from the same commit.

What changed
------------

Nothing at the ports and nothing in the RTL. The release 1.2 layout screened at the new periods
had 395 setup endpoints to speed up (the ADC_CLIPS counter, smoothing, peak detection, the
divider, the baseline and one loop bit), and synthesis and repair aimed at 1.111 ns made all of
them fast enough (runs screen-01 and g900-01), so no pipeline register and no new adder were
needed, and the counter keeps its read edges. The layout differs from release 1.2:

* It is made by the 1.0 flow with the grade's own constraints, which carry the 50 ps between the
  clock pins from the first run, so the crossings are repaired by the flow and need no ECO.
* The pins are placed from a table of the 1.2 layout, and sign-off's frozen table shows them
  unchanged.
* The flow places 36 clusters of spare cells before the scan stitch, over the readout strip, the
  channels and the side columns, and each cluster's flop is a scan flop on a chain and a clock
  leaf.
* Each macro is clocked 10 to 30 ps ahead of the registers that drive its pins, which took 1,500
  hold buffers away from the macro inputs.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2, 800 MHz
     - Release 2.0, 900 MHz
   * - setup at SS, hold at FF
     - +35.7 ps, +3.2 ps
     - +32.8 ps, +8.0 ps
   * - crossings with the pins 50 ps apart (hold at FF, setup at SS)
     - +3.0 ps, +442.7 ps
     - +22.8 ps, +254.0 ps
   * - accumulate loop at SS
     - +138.8 ps
     - +62.4 ps
   * - cells, SLVT share, hold and delay cells
     - 32,640, 8.1%, 3,931
     - 32,299, 8.7%, 3,127
   * - power at TT (logic, macro views, allowance)
     - 53.76 mW (7.59, 21.68, 24.50)
     - 60.38 mW (8.60, 24.22, 27.56)
   * - static drop VDD, VSS
     - 1.21%, 0.98%
     - 1.53%, 1.58%
   * - spare cells
     - 360, none in the side columns, flop unclocked
     - 360, 6 clusters in the side columns, flop on a chain and a leaf

The 1.2 figures are from signoff-16 and the 2.0 figures from signoff-19. Power and drop rest on
typical-only macro views and assumed macro powers, so they are estimates.

How it is built
---------------

The release is the commit that the README names as release 2.0. ``make signoff`` from a clean
checkout of it rebuilds 1.0, the 1.1 ECO and the 1.2 ECO to their checksums and signs off release 1.2 with ``signoff/scu.toml``, then builds the grade into
``build/scu900`` (``grade900.mk``) and signs it off with ``signoff/scu_900.toml``, with the own
checks, the crossing report, the pin-skew run and the power breakdown of each. The grade's
constraints are ``constraints/scu_900_*.sdc`` and its settings ``flow/scu/grade_900.tcl``, and
the 800 MHz builds read neither (ECOs on the released layouts, section The 900 MHz grade beside
the releases). Both configurations gave SIGNOFF PASS in that run, and the grade passed the release
bars on its build (signoff-20, signoff-21).

What stays open
---------------

* The setup margin is +32.8 ps at SS, in the divider, with the loop at +62.4 ps.
* The static drop rose to 1.58%, more than the plan's 1.4%, at two local points.
* Hold buffer counts move by a few hundred between near-identical runs. 450 of them serve the
  crossing endpoints with buffers of 10 to 14 ps, where delay cells, which the flow's don't-use
  list bars, would take fewer.
* 5 of the 25 clock leaves that clock spare flops clock nothing else, and every spare flop is on
  ``clk``, so a change in the AXI logic has no spare flop of its own clock.
* The known limitations of release 1.2 below hold for this release too, except those of the ECO
  itself (the hand-named endpoints and chain 9's length).

Release 1.2
===========

Release 1.2 adds ADC_CLIPS, a read-only count of the clipped ADC samples of each
run, at register 0x02C. The chip places two instances, one for each detector
gain channel, and its firmware merges their spectra. For each run it must know
whether a channel's ADC reached either end of its range, because the sums of
that channel are then distorted and the other channel must be used. Nothing in
the block reported this before. The chip requested the function after RTL
freeze, and that request is the reason for the RTL change of this release. The
change is made as a functional ECO on the routed layout of release 1.1, which
also places spare cells for later metal-only changes.

What changed
------------

ADC_CLIPS counts the samples at code 0x000 or 0x3FF among those added into the
spectrum, up to four a cycle. It is 32 bits wide, wraps, and clears at START and
at a core reset like the other counters. The specification, section Clipped
samples, gives where the count is made and how it reaches the register side, and
the interface specification gives its timing at the register port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Change
   * - ``scu_adc_in``
     - registers the number of clipped lanes of each summed cycle (``acc_clips``)
       one edge after the lane stream
   * - ``scu_run_ctrl``
     - adds ``acc_clips`` into ``cnt_adc_clips`` on the next edge
   * - ``scu_axi_regs``
     - reads ``cnt_adc_clips`` at 0x02C as a core-owned register
   * - ``scu``
     - connects the three

A read at 0x02C now answers OKAY, and the range that answers SLVERR starts at
0x030. A write to 0x02C answers SLVERR, as for the other counters, and an access
to it is held off during a core reset. Software that relied on SLVERR at 0x02C
must be changed.

How it is built
---------------

The release is the commit that the README names as release 1.2. From a clean
checkout of it, ``make signoff`` rebuilds the 1.0 layout and the release 1.1
ECO from the 1.1 RTL (the head's RTL with ``eco/base_rtl.patch`` applied),
checks the 1.1 layout against its checksum, synthesizes the 1.2 RTL with the
1.0 synthesis settings, applies the release 1.2 ECO to the 1.1 layout and signs
off the result with ``signoff/scu.toml``. The release 1.0 and 1.1
configurations left the head with their RTL; their commits are named in the
README. The ECO copies the fan-in cones of the new registers and of the
registers whose next state the change touches (the read data, read error,
arready, write ready and the two payload clock gates) from the 1.2 netlist into
the routed 1.1 layout, removes the gates that then drive nothing, stitches the
new registers into scan and into the clock tree, seeds the spare cells and
routes only the nets that it touched (ECOs on the released layouts, section
Release 1.2 ECO).

ECO figures
-----------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - ECO figure (eco-03, sign-off's frozen check in signoff-16)
     - Value
   * - endpoints given a new cone
     - 37
   * - cells added: gates, registers, hold buffers, spare cells
     - 861: 460, 35, 6, 360
   * - cells of the 1.1 layout removed (old cones), moved, resized
     - 198, 0, 0
   * - nets routed again
     - 1,271
   * - new clock sinks, against the other sinks of their leaf at SS
     - 0.2 to 3.2 ps later
   * - scan chains lengthened (chain: flops added)
     - 3: 1, 4: 2, 6: 5, 9: 27

The 1.2 layout signs off with +35.7 ps of setup at SS, on the new counter's
carry path from ``acc_clips`` to the top counter bit, and +3.2 ps of hold at FF,
on a crossing path with the 50 ps in (signoff-16). Release 1.1 had +64.9 and
+5.3 ps. Timed with ``axi_clk`` 50 ps late and early at its pin, the crossings
keep +5.6 and +3.0 ps of hold at FF and at least +442.7 ps of setup at SS, and
the 1.0 layout still fails by 29.3 ps. The static drop is 1.21% on VDD and
0.98% on VSS at TT, SLVT holds 8.1% of 32,640 cells, and the readout takes
4,085 cycles.

Spare cells
-----------

36 clusters of ten cells (two ``INVx1``, ``NAND2x1``, ``NOR2x1``,
``AOI21x1``, ``OAI21x1``, ``BUFx2``, ``AO22x1`` in place of a 2:1 mux,
``DFFHQNx1``, and a ``TIELOx1`` that ties their inputs low) stand on a grid of
30.33 x 32.4 um over the readout strip and the four channels, 360 cells or
1.1% of the layout (specification, section Spare cells; integration notes,
section Spare cells).

Power
-----

The hand-off notes of releases 1.0 and 1.1 gave the block's power as 53.7 mW.
That figure counts the macros twice: sign-off's total adds the specification's
macro powers (24.5 mW) to the macros' own Liberty power, for the static drop.
The integration notes, section Power and IR drop, now break the total down
from signoff-16: the logic takes 7.59 mW (clock tree 1.74,
registers 3.03, hold buffers 0.42, other logic 2.40), the macros' views 21.68 mW
and the allowance 24.50 mW, 53.76 mW in all. The drop is judged with both the
views and the allowance, which is conservative.

What stays open
---------------

The known limitations of 1.0 and 1.1 below still hold, and release 1.2 adds
these:

* The setup margin fell from +64.9 to +35.7 ps, on the new counter's carry path.
* The crossings keep 3.0 ps of hold at FF beyond the 50 ps, against 4.4 ps in
  release 1.1.
* The ECO's settings name the endpoints whose function changed. Only the
  equivalence check at sign-off shows that the list was complete.
* Chain 9 holds 470 flops, 27 more than the other ``clk`` chains, which makes
  the scan load 6% longer.
* The bench bounds the edge on which ADC_CLIPS counts but does not pin it, and
  counter bits above 17 are reached only by the model's tests of the wrap.
* The spare cells have not served a metal-only change yet.

Release 1.1
===========

Release 1.1 lets the chip deliver ``clk`` and ``axi_clk`` up to 50 ps apart,
either one first, at SS and FF and in both modes. Release 1.0 needed them within
20 ps. The specification, section Clock pin skew, derives the 50 ps and what it
leaves to the chip's clock tree.

The release is the commit that the README names as release 1.1. From a clean
checkout of it, ``make signoff`` rebuilds the 1.0 layout, applies the ECO and
gives SIGNOFF PASS on both layouts with every own check (signoff-14), and
``signoff run signoff/scu_eco.toml --release`` passes the release bars on the
same build (signoff-15).

What changed
------------

Release 1.1 is a timing ECO on the routed layout of release 1.0, with no RTL,
testbench or flow change. Its constraints read those of 1.0 and add the skew as
inter-clock uncertainty on the paths between the two clocks (the capturing
clock's own figure plus 50 ps). A delay cell goes in front of every crossing
endpoint that missed hold at FF by then, in a free site next to its pin, and
only the nets of the new cells are routed again. ``make signoff`` rebuilds the
1.0 layout, checks that it is the released one, applies the ECO and signs off
both layouts, each with its own configuration.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - ECO figure (eco-02, sign-off's frozen check)
     - Value
   * - crossing endpoints (``clk`` to ``axi_clk``, ``axi_clk`` to ``clk``)
     - 41, 74
   * - endpoints given a delay cell
     - 98
   * - cells added (``HB4xp67``, ``BUFx2``)
     - 101 (90, 11)
   * - cells of the 1.0 layout moved, removed or resized
     - 0
   * - nets routed again
     - 199
   * - crossing hold at FF with the 50 ps in, before and after
     - -29.3 ps, +4.4 ps
   * - crossing setup at SS with the 50 ps in, after
     - +442.0 ps

The whole layout keeps +64.9 ps of setup at SS and has +5.3 ps of hold at FF on
the release 1.1 constraints, where the crossings are now the tightest hold
paths. Timed on the 1.0 constraints with ``axi_clk`` 50 ps late and then 50 ps
early at its pin, the 1.1 layout passes at SS and FF in both modes and the 1.0
layout fails hold by 29.3 ps (eco-02).

The views of release 1.1 are built from the ECO's layout into
``build/eco/scu/views/`` by ``make eco-views``. The crossing paths are not in
the timing models, so these differ from 1.0's only by small amounts. The SDC
files are the 1.0 constraints, since a parent that times the block flat has the
real skew in its own clock arrivals.

What stays open
---------------

The known limitations of 1.0 below hold for 1.1, except the 20 ps requirement,
which is now 50 ps. The crossings keep 4.4 ps of hold at FF beyond the 50 ps,
so the chip must meet the 50 ps itself and not count on more.

Release 1.0
===========

Release 1.0 hands over ``scu``, the spectrum summing and centroiding unit, as a
flat hard block on ASAP7 of 276.912 x 231.660 um. It closes at 800 MHz at SS
(0.63 V, 100 C) with 5% OCV, with hold also met at FF, and it is built with
``SMOOTH_TAPS`` = 9. The chip places two instances, one for each detector gain
channel.

The release is the commit that the README names as release 1.0. From a clean
checkout of that commit, ``make signoff`` rebuilds the layout of route-06 and
must give SIGNOFF PASS with every own check, the views' checks included, and
``signoff run signoff/scu.toml --release`` must pass the release bars on the
same build; the README lists both runs. In signoff-10 the layout had +64.9 ps
of setup slack at SS, +7.3 ps of hold at FF, and a static drop of 1.21% of
VDD.

Contents
--------

The release is the source of the block. Built files (netlists, databases, GDS,
SPEF, Liberty and logs) are not committed, and every one of them is rebuilt from
the release commit.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Contents
   * - RTL
     - the block in SystemVerilog, and our own models of both SRAM macros
   * - verification
     - the reference model and its cases, the self-checking testbench with its
       12 runs, the probe bench that counts forwarding on every bank, the
       deliberate faults that sign-off must catch, and the two Murphi models
   * - constraints
     - the functional and scan shift modes, and the constraints of the timing
       models
   * - flow
     - synthesis, floorplan, power grid, placement, scan stitching, clock trees
       with the scan reorder, routing, extraction, the ECO stage, GDS merge and
       hand-off views, driven by make. The
       files that name a particular tool are kept in their own folder.
   * - sign-off
     - the sign-off configuration, the locked limits and the block's own checks
   * - documents
     - the specification, the interface specification, the integration notes,
       the design review, the model checking and the run records

Views
-----

The views are written to ``build/flow/scu/views/``. The Hessite-SCU integration
notes describe each one, the figures that a parent needs, and which views a
parent flow has already read and timed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - View
   * - ``scu.gds``
     - layout, with empty cells for the SRAM macros
   * - ``scu.lef``
     - abstract with pins, M9 supply straps and obstructions
   * - ``scu.v``, ``scu_pg.v``
     - final netlist without and with supplies
   * - ``scu_SS.lib``, ``scu_TT.lib``, ``scu_FF.lib``
     - timing models
   * - ``scu.spef``
     - parasitics of the routed block
   * - ``scu.sdc``, ``scu_shift.sdc``
     - constraints of the functional mode, as the timing models were written
       from them, and of scan shift

A stage is rebuilt when the content of its inputs changes, and at its pinned
thread count the flow repeats exactly. The clean checkout of signoff-10 rebuilt
the routed layout of route-06 bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make views``
     - synthesis and the flow to the routed layout where they are out of date,
       then the views
   * - ``make check-views``
     - reads the views back against the RTL's ports and checks the die size,
       the clock arcs and the netlist's links
   * - ``make parent-timing``
     - times the models in a parent that passes every port through, against the
       routed netlist, at SS, TT and FF
   * - ``make check-lef-pins``
     - matches the abstract's pins to the GDS
   * - ``make signoff``
     - all of the above from a clean checkout, with the own checks and the
       sign-off command

Known limitations
-----------------

* The SRAM macros have typical-only views, so paths through them, their power
  and the static drop are estimates.
* Sign-off's DRC ran its deck on 135 of the die's 672 windows, a sample that it
  draws. The other windows were not checked.
* The paths between the two clock domains are inside the block and not in its
  timing models. Their smallest hold slack at FF is 20.7 ps, so the chip's clock
  tree must deliver ``clk`` and ``axi_clk`` within 20 ps of each other. Release
  1.1 raises that to 50 ps.
* The views have been read back, timed in a pass-through parent and matched to
  the GDS, but no real parent has used them.
* The RTL equivalence check proves 20,608 of 21,368 compare points and leaves
  760 to random cycles (signoff-10).
* Some mutants survive each draw of the mutant check. The notes on the tests
  (Tests, section Mutants that no test can show) give the reason for each, and
  list the survivors of a review draw that still want a test.
* Samples that arrive after a STOP write are checked only through STATUS and the
  counters, because the reference model cannot place the STOP's core edge
  exactly.
* The first cell estimate of 48,000 did not hold. The planned size is now about
  25,000 logic cells at nine taps, under a ceiling of 50,000, and synthesis
  gives 25,080.

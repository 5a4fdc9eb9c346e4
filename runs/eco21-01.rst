eco21-01: the run-quality flags in metal on the 2.0 layout
===========================================================

Release 2.1 adds STATUS.CLIPPED and sends the four STATUS flags and FORMAT in the top byte of the
peak record, as a metal-only ECO of the 2.0 layout (``final.def`` ``65bb305b...``, which ``make
g900-layout`` rebuilds from the head and checks). The scripts are ``eco/flags_*.tcl`` and
``eco/flags_splice.py``, driven by ``make eco21-layout`` into ``build/eco21/scu``, 8 threads.

What the layout offered
-----------------------

We read the 2.0 netlist around each signal that the change needs before mapping it.

- The flag registers sit at x = 42 to 52 um in the readout strip, and the east pins at x =
  276.8 um, so the flag wires run about 230 um. Their clock arrives at 259 ps at SS and the
  output budget is taken against the clock latency of a register, so a flag path has about
  430 ps after its register's clock pin, against about 280 ps that a BUFx2 repeater halfway
  needs.
- ``pk_tdata[127:120]`` each have a ``BUFx2`` port buffer in 2.0, driven by tie cells. The plan
  (and review item F2) assumed none. The buffers stay the last stage of each pin.
- No net carries SHORT or FRAMING in true form; STOPPED's true form exists (``_27908_``, one
  load). The clear of the STATUS bits exists in both forms; ``net1759`` (inverted, 18 pins, M2 to
  M4) is beside the spare cluster.
- The STATUS select is ``_08060_``, which climbs to M6, so the new term rebuilds it from the two
  halves of the decode (``_08058_``, ``_08059_``, M2 to M5). The read multiplexer's bit 9 ends in
  an inverter (``_29936_``) whose output climbs to M7 on its way to the three hold buffers of
  ``rdata_q[9]``; the new term goes in ahead of that inverter so that this net keeps its wire.
- Bits 0 and 1 of the clip increment (``_00318_``, ``_00319_``) run on M6 from the ADC input
  registers at x = 15 um to the counter at x = 46 um.

First mapping
-------------

The first mapping gave every changed net new wires. The router took 5 s for 33 nets (1,348 um,
M2 to M5, 0 violations), and sign-off's frozen check (``--only frozen,goals``) failed::

    fail layer/V5: 2 changes: _00318_ (VIA56 gone from 16.668 185.744), _00319_ (VIA56 gone from 16.62 186.064)
    fail layer/M6: 2 changes: _00318_ (VIA56 gone from 16.668 185.744), _00319_ (VIA56 gone from 16.62 186.064)
    fail cells_removed: 1 (at most 0)

The two increment nets had been redrawn whole on M3 to M5, so their M6 wires and V5 vias were
gone. A router that gains a pin redraws the whole net: with the old wire left in place, a trial
gave the same result. The removed cell was the tie that held ``pk_tdata[120]`` low, which the
ECO left with no load; sign-off's netlist then has it with no connection.

Second mapping
--------------

- The two increment nets keep their wires. In the scratch session the new pin and the nearest old
  load pin (``_30262_/B``, ``_30060_/B``) form a branch net of their own, and the splice adds the
  branch's wires to the net's. The router reported three violations at those two pins, a short
  between each held net and its branch and a minimum area on ``_00318_``'s M1, which are gone once
  the branch joins its net; the route step accepts exactly those and no other.
- FORMAT's inverter takes its input from the freed tie instead of its cluster's tie, so every
  cell keeps a connection.

Results::

    eco: 16 spares used, 308 left; 15 nets made, 0 removed (), 35 nets to route
    route: 34974 nets held as special wires (552668 shapes), 35 to route
    route: 0 router violations, 3 at taps
    final: 35 changed nets routed, 983364 cells
    flags: 36 s

``final.def`` ``d3f82ef8...`` (``eco/eco21.sha256``), the same from the manual and the make run.
Sign-off (``--only frozen,goals,routing,structure,placement``)::

    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  frozen       14 of 14 items passed
    PASS  routing      6 of 6 items passed
          note: nets_rerouted = 35, with no bound

and ``--only equiv,rtl`` proved the ECO netlist equal to the resynthesized 2.1 netlist (equiv, 6
of 6 items, with the spare flop paired to ``st_clipped``) and to the RTL (rtl, 7 of 7 items; 758
of 21,501 compare points rest on random cycles, the baseline's datapath as in 2.0).

.. list-table::
   :header-rows: 1

   * - Figure
     - First mapping
     - Second mapping
     - Third mapping
   * - Nets routed again
     - 34
     - 35 (2 of them branches on kept wires)
     - 36 (2 branches)
   * - Changes on V5 and above
     - 2 nets on V5 and M6
     - 0
     - 0 (frozen check in signoff-22)
   * - Cells removed
     - 1 (a tie left without a load)
     - 0
     - 0
   * - Worst slew of the new nets at SS
     - not measured
     - 362 ps (limit 320)
     - 236 ps
   * - Router violations
     - 0
     - 0, and 3 at the two taps
     - 0, and 3 at the two taps

Slew of the second mapping
--------------------------

A sign-off run of the timing, layout and deck groups on the second mapping failed one check::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 2 pins over; worst spare_12_6/A 0.3616 ns (at most 0.32), spare_2_0/Y 0.3259 ns (at most 0.32)

CLIPPED's true value came from an ``INVx1``, which drove 150 um of wire to its repeater
(``spare_12_6``) alone. The other flag wires are shorter, and their worst slew was 236 ps. The
third mapping puts the cluster's own ``BUFx2`` (``spare_2_6``) after that inverter, so the buffer
drives the long wire: 163 ps at its output and 219 ps at the repeater. The run was stopped there,
since the layout had changed; grid, lvs, placement, parasitics, corners, slack, power and macros
had passed on it.

Third mapping
-------------

``final.def`` ``d47c43b7...`` (``eco/eco21.sha256``), 17 spares used, 36 nets routed again (2 of
them branches), 0 router violations and 3 at the taps, in 33 s. Timing (flow's extraction,
functional mode) equals 2.0's: setup +32.3 ps at SS and hold +8.0 ps at FF. The new paths have
room::

    pk_tdata[120] (output)   setup  +152.4 ps
    pk_tdata[121] (output)   setup  +148.2 ps
    pk_tdata[122] (output)   setup  +203.7 ps
    pk_tdata[123] (output)   setup  +146.5 ps
    spare_2_8/D              setup  +612.9 ps
    rdata_q[9]/D             setup  +586.6 ps

Hold at FF on the second mapping, whose paths from the registers to these pins the third keeps
but for CLIPPED's added buffer: ``pk_tdata[123:120]`` +128.3 to +175.0 ps, ``spare_2_8/D``
+54.5 ps, ``rdata_q[9]/D`` +43.6 ps with the 58 ps of inter-clock hold uncertainty. Sign-off's
figures of the third mapping are in signoff-22.

Own checks of the third mapping (``make eco21-checks``): the floorplan check of the grade's
placement (all nine pass), scan shift of the 16 chains with the CLIPPED flop at position 12 of
chain 6 (all shift back), SLVT share 8.7% and the raw bus, the loop report (loop +62.4 ps at SS
and +28.7 ps at FF, as in 2.0), the views' read-back, parent timing (within 0.2 ps of the
netlist at SS, TT and FF) and the LEF pins: all pass. The views' shift SDC now carries 8 ps of
inter-clock hold uncertainty, as the functional one does.

Not done here
-------------

The project's own equivalence proof could not relate the ECO netlist to the RTL: four jobs (the
2.1 synthesis hints, the 2.0 ones, none, and with the resets named) ended inconclusive, and
``tools/README.rst`` has the tool's verdict. Sign-off's equivalence and RTL checks stand for it.
The shift mode and the crossings with the clock pins 50 ps apart are in the sign-off runs.

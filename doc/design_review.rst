=========================
Hessite-SCU design review
=========================

The architecture was reviewed against the requirements by reviewers who had no
part in it. They worked concrete cases through it and reported only faults they
could show. Each finding below was fixed in the specification before design work
began, and the fix column describes it as built. Each is covered by a named
testbench run, Murphi model or sign-off check. The testbench runs are named by
their ``+test`` argument, and the two models are described in the Hessite-SCU
model checking notes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-cycle drop of ``pk_tready`` stalls the sweep for one cycle. Banks 0
       to 3 read at edge 10 with their zero write due at 13, the sweep resumes at
       13 and must read those banks on their write slot, so bins stay uncleared
       or a read is lost. The read in flight at the stall edge is also
       overwritten in ``rd_q`` before the next stage takes it.
     - high
     - The stage enable changes only on group A's read edges, so the sweep
       pauses for whole pairs of cycles, and a bank reads only on an enabled
       edge. Each bank has its own ``rd_q``, which holds its read until the next
       stage takes it. The four-entry FIFO stops the sweep at two records, which
       leaves room for the two that can still arrive.
     - ``stalls`` (``pk_tready`` low for 1, 2 and 3 cycles at each phase and for
       long stretches), ``tworuns`` (the second run holds only its own records),
       the bank pipeline model with stalls
   * - R2
     - The kit's bank model ORs each write into the old word. A clear writes 0
       and leaves the old sum (and X after power-up), and 7 + 1 stores 15.
     - high
     - Own models of both macros from their Liberty views (plain write, old word
       on a read during a write, unknown data when the enable is low), named as
       the macro models.
     - ``tworuns`` (the second run checked alone), sign-off's macro check of
       each model's pins against its LEF and Liberty
   * - R3
     - With a fixed LENGTH of one unit, bins 8 to 15 of a 16-bin record are
       dropped. With two units, the strobe of a following 8-bin record is
       ignored and two records are summed as one.
     - high
     - Every strobe starts a new record. A record of an odd number of cycles is
       a framing error, and the record that it starts is dropped and counted.
       LENGTH was first the longest record and is now the length of every
       record (R11).
     - ``mixed`` (8, 16 and 24-bin records back to back, and a 12-bin record with
       its counters and the dropped record)
   * - R4
     - A synchronous reset behind a closed clock gate does nothing. An AXI reset
       leaves LENGTH unchanged, power-up leaves the command bits X, and a core
       reset during a stalled stream leaves the divider's valid bits set, so
       stale peaks leave after the reset.
     - high
     - Every clock gate is held open while its domain is in reset.
     - ``core_reset`` (reset while the stream is stalled, then no record until
       the next readout), ``axi_reset`` (every register reads its reset value
       after values were written), and the four-state reset simulation
       (``make xcheck``: no control output is unknown once the resets have
       acted, from an unknown start).
   * - R5
     - The core enters readout on an AXI edge. A noise-map write handshaking on
       that edge still sees the old state, gets OKAY and lands two cycles later,
       in the middle of the segment being read.
     - high
     - A lock level raised before the sweep. The AXI side refuses map writes from
       then on and acknowledges once no write is in flight, and the sweep waits
       for the acknowledge.
     - ``maprace`` (map writes back to back around the start of readout at three
       offsets, checked against the model), the command and lock model
   * - R6
     - A run of 10,000 records with an offset of 512 x 10,000 latched at START is
       stopped after 4,000 records. Every bin saturates to 0 and no peak is sent.
     - high
     - OFFSET is the per-record mid-scale code, added into a 39-bit offset sum
       for every record summed.
     - ``stop`` (run stopped midway, peaks found and checked against the model)
   * - R7
     - With 16-bin records, bank 0 reads address 0 at edge 0, 1 at edge 2 and 0
       at edge 4. Comparing with the previous access (the write of address 0 at
       edge 3) forwards bin 8's sum into bin 0.
     - medium
     - The compare is against the previous read of the bank, two cycles earlier,
       whose write is pending.
     - ``mixed`` (16 and 24-bin records back to back), ``forward2000``, the bank
       pipeline model, and sign-off's fault check, in which bank 5 without
       forwarding must fail ``forward2000``
   * - R8
     - With peaks only at the two ends of the spectrum, the first record waits
       for the last peak to decide ``pk_tlast``, so the throughput figure reads 1
       at any rate.
     - medium
     - The workload spectrum has two peaks in its first 64 bins and one that ends
       at bin 16,383, and the figure is bounded below as well as above.
     - ``workload`` (``FIGURE readout_cycles`` between 4,000 and 4,096)
   * - R9
     - A core reset during a stalled stream withdraws ``pk_tvalid`` before its
       handshake and leaves the packet without ``pk_tlast``.
     - medium
     - ``rst_n`` is the stream's reset, as with a shared ARESETn, and the
       integration notes require the receiver to share it.
     - ``core_reset`` (reset mid-stream, then the next spectrum streams complete
       and correct)
   * - R10
     - In functional mode the scan outputs have no output delay, so 16 endpoints
       are unconstrained and the constrained check fails.
     - medium
     - The scan ports have delays in both modes, with ``scan_en`` held low by
       case analysis in functional mode.
     - sign-off's constrained check in both modes, and ``signoff run --early``
       on the placed design

The reviewers found these parts sound: the sum widths (1,023 x 2^29 < 2^39,
area below 2^46, moment below 2^60, quotient below 2^22 after rounding), at most
one peak ending per cycle, the bank schedule and forwarding with back-to-back
8-bin records, the parity register across gaps of either parity, the outline of
about 277 x 231 um at 53%, the pin counts per edge, the loop timing (about
0.58 ns at SS against 1.22 ns), the macro interface and raw bus timing, the
crossings at one core period, the static drop estimate, the scan chain lengths,
the SLVT share and the cell estimate. The macros' hold of about 55 ps at every
input needs about 1,250 hold buffers in the channels, which fit.

Second review
-------------

A second review of the same plan, by reading only, gave three more cases. They
were run on the design as it then stood. R11 failed there and was fixed in the
specification, the model and the RTL. R12 and R13 held for the plan but not for
the design, whose specification had already settled them, and each got a
directed run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - LENGTH = 2, OFFSET = 512, baseline 0 and 2,000 back-to-back records of 8
       and 16 bins in turn. Bins 8 to 15 hold 1,000 samples of 700, or 700,000,
       but the offset sum is 2,000 x 512 = 1,024,000, so they saturate to 0
       instead of 188,000 and a peak there is lost. The model used the same
       formula, so the tests passed.
     - high
     - LENGTH is the length of every record in a run. A strobe within
       ``2 x LENGTH`` cycles of the last accepted one is a framing error of
       either parity, and a record that a strobe ends early sets STATUS.SHORT,
       which tells software that the spectrum is not valid. The sums stay
       unsigned, so no bin can be corrected.
     - ``shortrec`` (the case above, then whole records with a peak in bins 8
       to 15, and short last records cut by ignored strobes), ``mixed``
   * - R12
     - Entry 5 holds baseline 1,000 and threshold 200 and only the threshold is
       rewritten. Without a half-word write enable the write destroys the
       baseline, and holding one word for the other breaks the lock rule.
     - high
     - The register file has a bit mask, and each word's byte strobes become
       its mask, so a word is written alone and the other keeps its value. No
       word is held back, so the lock judges each write on its own.
     - ``tworuns`` (threshold-only and baseline-only rewrites in both orders,
       partial strobes, rewrites during summing and between the runs)
   * - R13
     - With ``pk_tready`` low just after step 4,095 is read, bins 16,380 to
       16,383 wait in ``rd_q``. If readout ended with the sweep, a new run could
       start, and its first record would read over them.
     - high
     - READOUT ends only when the pipeline holds nothing, the end mark and the
       last record included, and the last step counts as taken only on an
       enabled edge. START in READOUT is ignored, and DONE follows the last
       transfer.
     - ``tailstall`` (the stream stopped over the last sweep steps at several
       points, START and records during the stall, then the next run at once)

Speed grade review
------------------

The plan of the 900 MHz grade (release 2.0) was reviewed in the same way, with the
requirements, the grade's limits and the measured figures of release 1.2, by a
reviewer who had no part in it. It gave five cases, and the plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A change for the grade in ``rtl/`` or ``constraints/`` moves the 1.0 layout,
       which the base build makes from the head's RTL and constraints, and the
       1.2 ECO, which matches cones by structure in the head's synthesized
       netlist. The 1.0 checksum then fails and the 1.2 layout moves.
     - high
     - The grade has its own constraint set, settings file, design file and build
       folder, and the 800 MHz builds read none of them. The grade needed no RTL
       change, so ``rtl/`` stays release 1.2's and no patch is needed. The 1.2
       layout's ``final.def`` has a checksum (``eco/eco12.sha256``) beside those
       of 1.0 and 1.1, and ``make clip-layout`` fails on any other.
     - ``make signoff`` from a clean checkout rebuilds 1.0, 1.1 and 1.2 to their
       checksums and signs off 1.2 in the same run that signs off 2.0
   * - G2
     - Spare scan flops placed by the flow with a tied clock stop the scan stitch,
       which needs a clock root; placed after the stitch they break the floorplan
       check's rule that every flop is on one chain.
     - medium
     - The flow places the spares before global placement. Each spare flop's
       clock joins the clock port's net and its D is tied low, so the stitch
       puts it on its nearest chain and the tree builder on its nearest leaf.
     - floorplan check and scan shift simulation of the 2.0 layout, with the
       spare flops in the chain map
   * - G3
     - ``axi_clk`` falls from 2.5 to 2.222 ns, so its paths lose 278 ps, not 139.
       An AXI path at +200 ps in 1.2 passes a 139 ps screen and ends at about
       -78 ps.
     - low
     - Core and crossing paths are screened at 139 ps, paths launched and
       captured by ``axi_clk`` (its ports included) at 278 ps.
     - screen-01 (``make g900-screen``), and the grade's timing by clock at
       synthesis, placement and sign-off
   * - G4
     - With the 50 ps between the clock pins in from the first run, the about
       100 delay cells that release 1.1 added by ECO now come from the flow.
       Judged against 1.0's 3,824 hold buffers, that growth reads as
       setup-driven skew.
     - low
     - The baseline is release 1.2's 3,931 hold and delay cells.
     - hold buffer count of the 2.0 layout against 3,931, by class, in its run
       record
   * - G5
     - At 1.111 ns three paths of release 1.2 miss: the loop (+138.8 ps, so
       about 0), the ADC_CLIPS counter's carry (+35.7 ps, so about -103 ps) and
       the smoothing stage (+27.2 ps, so about -112 ps; screen-01 reads -75.3 ps
       on sign-off's parasitics). A register in the counter would move
       the edges at which the interface specification lets a count be read
       (t+4 direct, t+5 through the parity register).
     - medium
     - The loop and the counter keep their edges. The grade's synthesis and
       repair met all three without an RTL change, so no register was added.
     - loop report of the 2.0 layout at SS and FF; the testbench and its cases
       unchanged, ``core_reset`` and ``registers`` included

Run-quality flags review
------------------------

The plan of release 2.1, the run-quality flags put into the peak record by a
metal-only change of the 900 MHz grade, was reviewed in the same way, with the
requirements, the plan and the design as built. The review looked for faults at
limits, errors and mode changes and in what a metal-only change can do. It gave
four cases, and the plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Every register of 2.0 is an ``SDFHx1`` with only QN, and a flag's only
       loads (its own hold term and STATUS) can be built from QN, so the
       netlist may hold no true-valued ``st_short``. Routed straight to the
       pins, it makes both records of a clean run read SHORT, FRAMING and
       STOPPED as 1.
     - medium
     - Each flag's true value is taken from the netlist as it is, or from a
       spare inverter beside its register.
     - bench run ``workload`` (peaks and no flag set, every top byte 0x10) on
       the RTL, and on the ECO's netlist in sign-off's gate simulation, and
       sign-off's equivalence of the ECO's netlist with the 2.1 RTL synthesized
       again (run eco21-01)
   * - F2
     - ``pk_tdata[127:120]`` are constant in 2.0, so their pins have no port
       buffer. In 2.1 four of them switch, and sign-off's electrical checks
       want a buffer at each. Each cluster has one ``BUFx2``, the nearest 30 to
       60 um from the pins, so those cannot also be the repeaters of the long
       runs.
     - medium
     - A spare ``BUFx2`` from the nearest clusters is the last stage of each
       switching pin, and the long runs are repeated with spare inverter
       pairs. The 2.0 layout turned out to have a ``BUFx2`` port buffer on
       each of these pins, driven by a tie cell, so the ECO drives those
       buffers and spends the strip's spare ``BUFx2`` on the long runs.
     - sign-off's port and electrical checks (slew, capacitance, fanout) on
       the 2.1 layout, and the ECO's run record eco21-01, which lists every
       spare cell used
   * - F3
     - A sample clipped at core edge ``t`` sets CLIPPED at ``t+4``. When ``t+4``
       is also the ``s_axi_arready`` edge of a STATUS read, ``rdata`` bit 9 must
       hold past 58 ps of inter-clock hold uncertainty. The new path (clock to
       QN, an inverter, about 100 um and one gate) takes about 40 to 60 ps at
       FF, and joined behind the five or so hold buffers already at that D pin
       it fails hold.
     - medium
     - The new term joins the read multiplexer ahead of the existing hold
       buffers, and spare buffers or inverter pairs near the register port are
       kept for it.
     - crossing report and pin-skew run on the 2.1 layout, both modes, with the
       clock pins 50 ps apart either way, and bench run ``registers`` (the
       landing edge of STATUS.CLIPPED in the register-port timing table)
   * - F4
     - A core reset in the middle of a readout with CLIPPED set. No record
       leaves until the next readout, which needs a START, and START clears the
       flags anyway, so the records cannot show a CLIPPED that ignores the
       reset.
     - low
     - STATUS is read in the first access taken after the reset and again just
       before the next START.
     - bench run ``core_reset`` (core reset in the middle of a readout with
       every flag set)

The review found these parts sound: the four flags are constant through
READOUT (CLIPPED can change up to two edges into DRAINING, which lasts at least
ten edges), no record is on offer outside READOUT, the flags clear and
``pk_tvalid`` drops on the same reset edge, an AXI reset leaves the flags and
the stream alone, the spare flops hang on the ungated ``clk`` tree and ``clk``
chains, one cluster can build CLIPPED's next state from inputs that have only
QN, a wrap of ADC_CLIPS cannot hide the sticky flag, the flag paths to the pins
have 531 ps, and routing on M2 and M4 reaches the east M4 pins without V5.

Power recovery review
---------------------

The plan of release 2.2, a new base-layer layout of the 900 MHz grade that recovers power and area
with the function, outline, pins and margins of release 2.1, was reviewed in the same way. A
reviewer who had no part in it was given the requirements, the plan and the design as built, and
looked for faults against the budgets: power, hold and delay cells, timing margins, clock balance,
static drop and build time. The review gave five cases, and the plan carries each fix. The fix
column describes it as built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A goal on logic power alone (7.74 mW) needs 0.86 mW off release 2.1's 8.60 mW. All three
       causes that the plan named are hold buffers, which draw 0.41 mW together, and taking about
       900 of them away saves about 0.12 mW. The bank pairs and readout stages are gated on their
       own enables already. The macro views (24.22 mW) charge 1.345 pJ on every clock edge
       whatever ``ce_in`` does, and the noise map's read and write clocks are the ungated ``clk``
       and ``axi_clk``, about 3.6 mW, which a goal on logic power cannot count.
     - high
     - The goal is on block power without the macro allowance, at most 29.8 mW against 2.1's
       32.82 mW, and no class of the breakdown and no macro view may draw more than in 2.1. Before
       any change, 2.1's sign-off power was broken down by class, unit and macro clock edge. It put
       3.766 mW in the noise map's view, at about 1.35 pJ an edge. The map's read and write clocks
       now each pass a ``scu_clock_gate`` (``u_noise_map.u_read_gate``, enabled in the cycles that
       read the map, and ``u_write_gate`` in those that write it), and ``scan_en`` on the test
       enable keeps both running in scan. The locked bench, the probe bench and the X-check run
       pass unchanged, and sign-off's mutants cover the new enables. The hold recovery (P3) and
       the logic recovery come after the gates.
     - power-01 (``make power-breakdown-21``), ``make g22-power`` (2.2's sign-off power against
       2.1's, class by class and macro by macro, failing where one is higher by more than
       0.005 mW), and the 2.2 sign-off run with two fault patches: a read gate open only for even
       addresses must fail ``workload``, and a write gate open only for even addresses must fail
       ``tworuns``. In g22-03 the noise map's view fell from 3.766 to 0.300 mW, with ``rclk``
       running on 6.22% and ``wclk`` on 0.78% of the core clock edges.
   * - P2
     - Judging a recovery at placement or global route against sign-off's 8.60 mW compares unlike
       figures. Placement has no clock tree or hold cells, global route's parasitics differ from
       the extracted ones (run g900-02: +22.0 ps at global route and +32.4 ps extracted on one
       layout), and a netlist without activity of its own gets default toggle rates. Stage and
       report alone move the figure as much as the 0.86 mW being judged.
     - high
     - The baseline is run g22-01, the 2.0 flow with the 2.0 settings on release 2.1's RTL
       (``make g22base-final`` into ``build/scu22-base``). Every run takes its activity from one
       source, ``make grt-power``, which simulates the locked bench's workload on the run's own
       global-route netlist with registers and memories starting at zero, and prices it at TT with
       the global-route parasitics. The baseline reads 32.898 mW there. Each recovery is judged by
       its difference from it at global route, and the goals only on sign-off's figures of a
       routed run.
     - g22-01 (the baseline), g22-02 (each recovery's difference: noise-map gates -3.346 mW,
       delay cells -0.389 mW, no padding -0.017 mW, and spare flops kept out of the tree build
       rejected because the mean arrival moved 9 ps on ``clk`` and 19 ps on ``axi_clk``), and
       sign-off of the routed layouts from g22-03 on
   * - P3
     - A total of 2,200 hold cells needs 927 fewer than 2.1's 3,127. A crossing endpoint needs 50
       to 70 ps with 58 ps of inter-clock hold uncertainty, which one 34 ps delay cell does not
       give, so the crossings fall from about 477 to between 190 and 290, not to 95, and the port
       class gives at most about 250. Each saving is smaller than the 250 to 370 cells by which the
       count moved between near-identical runs, and an RTL change made after the physical
       recoveries moves it again.
     - medium
     - Goals by class: crossing endpoints at most 290, input ports at most 800, and macro inputs
       and the others no more than 2.1's 601 and 1,001, counted on the final netlist with a second
       near-identical run beside it (placement density 0.61 for 0.60, since a thread count of 4
       for 8 gave the identical layout). The delay cells ``HB1xp67`` to ``HB4xp67`` are allowed
       for hold repair only. The don't-use list had barred them only through its ``*xp*``
       pattern, which keeps the fractional drives out for pin access. The repair on the routed
       wires aims at 8 ps and pads no end that meets it. The 8 ps is the 5 ps goal, 1.2 ps by
       which extraction reads the port endpoints worse than the router's estimate at the median
       (g22-01), 0.9 ps by which sign-off read the worst end below the flow at 6 ps (g22-02) and
       1 ps to spare. At the 2.0 settings global route had added 1,032 padding buffers and the
       repair on the routed wires padded 620 ends.
     - The delay-cell trial (r4 of g22-02, ``make delay-cells``): 0 routing violations at their
       pins in the channels, the strip and the side columns, and a worst slew at SS of 233.5 ps
       against 320 ps. ``make g22-hold`` on g22-03: 155, 546, 416 and 395 cells (crossing, port,
       macro, other), 1,512 in all, with a median hold slack at FF of 20.7, 17.3, 20.6 and 16.7 ps
       (2.1: 38.3, 19.1, 21.4 and 23.1 ps). ``make g22-near`` gave 156, 490, 429 and 376 (1,451).
       The final layout's count will be in the README and its run record.
   * - P4
     - The macro lead is bounded because the bank clock pins sit about 100 um below their pair
       gates. A branch that reaches 40 ps must leave the tree ahead of the pair gate, and it then
       clocks the banks in every cycle that the gate stops today, about 0.19 mW for each 1% of
       such cycles over eight banks. 2.1's worst VSS drop, 1.58%, already lies at a macro clock
       buffer in pair 2's channel.
     - medium
     - No macro branch leaves the tree ahead of a pair gate. The noise map's gates are taken with
       the macro: a gate whose only load is its macro stays with it outside the tree build, is
       swapped for an ``ICGx5``, and a ``BUFx4`` ahead of it climbs the branch. The write clock's
       lead is taken after the chain that balances the AXI tree. In a trial run (g22-02) the
       leads at FF were 40.7 ps on ``rclk`` and 35.4 ps on ``wclk`` (2.1: 20.6 and 10.4 ps).
     - The clock report of the 2.2 layout, the macro-input hold count (416 in g22-03 against
       2.1's 601), and sign-off's static drop with its worst node. In g22-03 the worst VSS node is
       ``clkbuf_0__07248_``, the buffer behind pair 3's gate at (221.1, 94.5) um, at 1.26%. The
       worst VDD node, 1.70%, lies at raw-bus buffers in the south-west corner of the west column
       and is still open.
   * - P5
     - Every port budget is taken at the mean clock arrival, and the chip balances its registers
       to it. A tree that is 20 ps earlier takes 20 ps from the chip's side of every input budget
       at SS and 20 ps of hold from every output path at FF, while the block's own sign-off reads
       the new arrival from the SDC and passes. A gate moved toward the root also shortens its own
       enable path by the branch that it now drives.
     - medium
     - Goals: the mean arrival of ``clk`` and ``axi_clk`` within 10 ps of 2.1's at SS and FF (2.1:
       ``clk`` 243.8 and 149.6 ps, ``axi_clk`` 245.0 and 145.4 ps), and port-register skew at most
       15 ps. The noise map's gates are the only gates that moved, and they moved toward the
       macro, not the root. The parent timing check of 2.2 takes the grade's periods from its
       constraints. The checks of 2.0 and 2.1 timed the 900 MHz views at the 800 MHz periods,
       which was a weakness of those checks.
     - Sign-off's clock figures (the ``clock_arrival`` goals of the grade's configuration), ``make
       parent-timing-21`` (a parent balanced for 2.1, with 2.1's insertion, timed with the 2.2
       views at the grade's periods) and the gating checks in sign-off's slack report. In g22-03
       the arrivals were 238.5 and 146.8 ps on ``clk`` and 240.3 and 143.0 ps on ``axi_clk``,
       each within 10 ps of 2.1's. The port skew of 19.8 ps missed its goal there, at the last
       flop of scan chain 1, behind two gates, and at a raw-bus leaf in the south-west corner.
       The ECO of g22-04 takes late leaf buffers up and hangs that flop ahead of its leaf, and
       signoff-29 reads 237.9/146.5 and 240.4/143.0 ps and a port skew of 8.9 ps.

The reviewer found these parts sound: block power without the allowance and the macro views'
share can be formed from sign-off's ``power_mw`` and ``macro_power_mw`` (24.22 + 27.56 =
51.78 mW of macro power), sign-off reports the static drop of each rail, and the hold and delay
cells can be counted with the classes of the power breakdown.

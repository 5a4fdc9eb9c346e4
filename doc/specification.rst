=========================
Hessite-SCU specification
=========================

Hessite-SCU (top module ``scu``) sums the records of our time-of-flight mass
spectrometer into a spectrum of 16,384 time bins. After a programmed number of
records it reads the spectrum out, finds its peaks and sends one centroid
record per peak. The chip carries two instances, one for each detector gain
channel.

The ADC delivers four 10-bit offset-binary samples per core cycle
(3.2 GS/s) together with a record-start strobe. Each sample is added into its
bin. A bin is an unsigned 39-bit sum, and since 1,023 x 2^29 < 2^39 it cannot
wrap within the longest run of 2^29 records. The bins are interleaved over
eight single-port 2048x39 SRAM banks. Readout sweeps the spectrum at four bins
per cycle, clears it behind itself and passes the bins through baseline
subtraction, binomial smoothing and a threshold. Runs of four or more bins above
threshold are peaks. A pipelined divider computes each peak's centroid, and the
records leave on an AXI4-Stream master. Software sets up each run and writes the
per-segment noise map through an AXI4-Lite slave.

The block is flat on ASAP7 and closes at 800 MHz at SS (0.63 V, 100 C) with 5%
OCV, with hold also met at FF. What is seen at the ports and registers is
specified in the Hessite-SCU interface specification, and what the chip must
provide in the Hessite-SCU integration notes.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Contents
   * - ``scu``
     - top level, ``SMOOTH_TAPS`` parameter, reset registers, clock gates
   * - ``scu_adc_in``
     - input registers, record framing, parity alignment, clipped lanes of each summed cycle
   * - ``scu_run_ctrl``
     - run state, bank sweep, offset sum, counters, status
   * - ``scu_bank_pair`` (four)
     - two bank wrappers, lane adder, forwarding, ``rd_q`` and ``sum_q`` of each bank
   * - ``scu_spectrum_ram``, ``scu_noise_map_ram``
     - macro wrappers
   * - ``scu_baseline``, ``scu_smooth``, ``scu_peak_detect``, ``scu_centroid_div``, ``scu_peak_out``
     - readout stages, output FIFO and stream master
   * - ``scu_axi_regs``
     - AXI4-Lite slave, registers, noise-map write port, lock acknowledge
   * - ``scu_raw_pipe``
     - 256-bit two-stage pass-through
   * - ``scu_clock_gate``
     - clock gate wrapper with test enable

Clocks and resets
=================

``clk`` (1.25 ns) runs the ADC port, summing, readout and the peak stream.
``axi_clk`` (2.5 ns) runs the register port and the write side of the noise map.
The 900 MHz grade runs them at 1.111 and 2.222 ns (section `900 MHz grade`_).
The chip clock controller divides ``axi_clk`` from the core clock, so its rising
edges coincide with every second rising edge of ``clk`` at our pins. We time
all paths between the two domains as ordinary paths of one core period and
use no synchronizers. Because the AXI side samples only on alternate core edges,
a core signal that it reads is either a level or held for at least two core
cycles. The AXI clock tree is balanced to the core tree at the registers on both
sides of the crossing.

Both resets are active low and synchronous to their own clocks. Each is
registered once in ``scu`` (``core_rst_q`` and ``axi_rst_q``, which have no reset
themselves), and the logic uses these registered copies as a synchronous,
active-high reset. A domain is therefore in reset from the edge after the one
that first samples its reset port low, through the first edge that samples it
high again. All
flops use synchronous reset because ASAP7 scan flops have no reset pin. Only
control state is reset. Datapath registers are not, and the raw pass-through is
unaffected by either reset. A clock gate is held open while its domain is in
reset, because a synchronous reset cannot reach flops behind a closed gate.

The two resets are independent. The table gives what each does alone.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - Core reset (``rst_n``) alone
     - AXI reset (``axi_rst_n``) alone
   * - Core domain
     - Summing, readout and the stream go idle and ``pk_tvalid`` drops. The ADC
       port is ignored. STATUS and the counters return to their reset values and
       ``map_lock`` drops. When the reset ends, the clear sweep (state CLEARING,
       4,096 steps) zeroes the spectrum and the block goes to IDLE.
     - A run in progress continues with the RECORD_COUNT, LENGTH and OFFSET
       that it latched at START. A core waiting for ``map_lock_ack`` waits until
       the AXI side is out of reset.
   * - AXI domain
     - The registers keep their values. Accesses to core-owned registers
       (CONTROL, STATUS and the counters) are held off until the core reset has
       ended. Other registers and noise-map writes are served as usual.
     - The slave and its registers return to their reset values, it accepts
       nothing while in reset, and an access in flight gets no response.
       ``map_lock_ack`` is low.
   * - Noise map
     - contents kept
     - contents kept
   * - Spectrum
     - cleared by the clear sweep
     - untouched

Commands (START and STOP) cross from the AXI side as pulses one AXI cycle long.
The core registers each command line once and compares it with its value one
edge earlier. Both registers of the edge detector reset to 1 ("seen high"), so a
reset on either side never creates a command. When a command and the other
register effects show at the ports is given in the interface specification,
section Timing at the register port.

``core_in_reset``, which holds off the AXI accesses to core-owned registers, is
a flop loaded with ``~rst_n | core_rst_q``. It rises with ``core_rst_q`` and
falls one edge after it. The AXI side samples it only on alternate core edges,
and the extra edge makes even a one-cycle core reset visible there.

Clock pin skew
--------------

The crossing paths lie inside the block, so the parent cannot time them from our
timing models, and any skew between the two clock pins comes straight out of
their margins. From release 1.1 the block allows the chip to deliver ``clk`` and
``axi_clk`` up to 50 ps apart, either one first, at SS and at FF. Release 1.0
allowed 20 ps. The 50 ps is the chip's budget for two things:

* the nominal difference between the two branches of the chip's clock tree,
  where ``axi_clk`` leaves the clock controller through its divider flop and
  ``clk`` through a buffer. The chip's tree must balance the two pins to within
  20 ps.
* on-chip variation on the unshared parts of the two branches. At the 5% that
  we time with, 300 ps of unshared insertion delay on each branch at SS gives up
  to 30 ps between the pins. The same branches are faster at FF, so that corner
  takes less.

This leaves the balance and the length of the unshared branches to the chip.
A chip that cannot keep to them must show with its own flat timing that the two
pins stay within 50 ps at both corners.

We time the skew as inter-clock uncertainty on the paths between the two
clocks, in both directions. Such a figure replaces the capturing clock's own
uncertainty, so it is that figure plus 50 ps: 110 ps of setup into ``axi_clk``,
80 ps of setup into ``clk`` and 58 ps of hold both ways. The constraints of
release 1.1 read those of 1.0 and add these four lines and nothing else.

In scan shift the tester drives one clock, but the chip's test clock still
reaches our two pins through the same two branches, so the shift constraints
carry the same figures. Shift setup has over 7 ns to spare, so only hold
matters there, and the hold paths are the functional ones together with the
scan port paths.

Release 1.0's layout had 20.7 ps of hold on the crossings at FF. Release 1.1 is
an ECO on that layout that puts a delay cell in front of each of the 98 crossing
endpoints that then had less than 4 ps of hold, and leaves 4.4 ps of hold at FF
with the 50 ps in (run eco-02). Release 1.2 adds new clock sinks to some leaves
of the core tree, and leaves 3.0 ps (run signoff-16).

Summing
=======

Bin ``i`` lives in bank ``i mod 8`` at address ``i / 8`` (division is integer
division throughout this document). Cycle ``c`` of a record, counted from 0 in the
strobe cycle, carries bins ``4c`` to ``4c+3`` in lanes 0 to 3. Even cycles go to
banks 0 to 3 and odd cycles to banks 4 to 7, in both cases at address ``c / 2``.
Banks ``k`` and ``k+4`` form bank pair ``k``. They do not add in the same cycle,
so they share lane adder ``k``.

Bank schedule
-------------

Each access follows the same schedule in core edges.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Action
   * - ``r-1``
     - request loaded into the bank's pin registers, forwarding select computed
   * - ``r``
     - read address applied to the bank
   * - ``r+1``
     - read data registered in the bank's ``rd_q``, lane adder works in the following cycle
   * - ``r+2``
     - result registered in the bank's ``sum_q``
   * - ``r+3``
     - ``sum_q`` written back

A bank therefore reads on edges of one parity and writes on the other. The core
keeps a phase that alternates each cycle and resets to 0, so the first edge
after a core reset is even. Banks 0 to 3 (group A) read on even edges and write
on odd ones, and banks 4 to 7 (group B) do the reverse.

The ADC inputs are registered at edge ``t``, the strobe is classified at
``t+1``, and the cycle's samples enter the lane stream at ``t+2`` (``t+3``
through the extra parity register described below). They reach the pin
registers one edge later, so the bank reads at ``r = t+4`` (``t+5``).

The next read of a bank can come at ``r+2``, one edge before the previous write
lands. If its address equals that of the previous read of the same bank, that
write is still pending and the macro returns the old word, so the lane adder
takes ``sum_q`` in place of ``rd_q``. A read four or more edges after the
previous read of the bank sees the written value in the macro. The forwarding
select compares a summing request with the request of the same group two edges
earlier. Any pending write counts, the zero of a sweep included. The select is
registered twice more and reaches the adder together with ``rd_q``. The
accumulate loop is therefore a one-hot AND-OR select among the pair's two
``rd_q`` and two ``sum_q`` words and a 39-bit add of a 10-bit sample, in one
cycle. The select registers are duplicated for each half of the word to keep
their fanout near 20. The loop cannot be pipelined, since each add needs the
result of the one before.

Example: 8-bin records back to back
-----------------------------------

Each record touches address 0 of all eight banks. The table follows bank 0, where
``M`` is the old word and ``s1``, ``s2`` and ``s3`` are bin 0 of three records.

.. list-table::
   :header-rows: 1
   :widths: 10 32 18 14 26

   * - Edge
     - Bank 0
     - ``rd_q``
     - Select
     - ``sum_q``
   * - 0
     - read address 0 (record 1)
     -
     -
     -
   * - 1
     -
     - ``M``
     - ``rd_q``
     -
   * - 2
     - read address 0 (record 2)
     -
     -
     - ``M+s1``
   * - 3
     - write ``M+s1``
     - ``M`` (stale)
     - ``sum_q``
     -
   * - 4
     - read address 0 (record 3)
     -
     -
     - ``M+s1+s2``
   * - 5
     - write ``M+s1+s2``
     - ``M+s1`` (stale)
     - ``sum_q``
     -
   * - 6
     -
     -
     -
     - ``M+s1+s2+s3``

Each read comes two edges after the previous one at the same address, so all
accesses on all banks forward. The testbench's ``forward2000`` run sends 2,000
such records and checks the spectrum bit for bit.

Example: 16-bin records back to back
------------------------------------

Bank 0 now reads address 0 at edge 0, address 1 at edge 2 and address 0 again at
edge 4 for the next record. Its writes land at edges 3 (address 0) and 5 (address
1). The read at edge 4 does not forward, because the previous read of bank 0
(edge 2) had address 1, and the macro already holds the write of edge 3. Had we
compared with the previous access of the bank, which is the write of address 0
at edge 3, the read would have forwarded ``sum_q``. At that moment ``sum_q``
holds the sum of bin 8, so bin 0 would have received bin 8's sum. That is why the
compare is against the previous read.

Framing and parity alignment
----------------------------

A record's even cycles must reach the banks on group A's read edges. The ADC
inputs are registered, and each record then goes to the banks either directly or
through one extra register, whichever aligns its strobe cycle with group A. The
choice is made at each accepted strobe. Counting as edge 0 the first edge on
which the core logic is out of reset, one edge after the edge that first samples
``rst_n`` high, a strobe sampled on an even edge ``t`` goes directly, so that
its bank reads at the even edge ``t+4``, and one sampled on an odd edge takes
the extra register and reads at ``t+5``.

LENGTH (``L``, in 8-bin units) is the length of every record in a run, ``8L``
bins in ``2L`` cycles. All records of a run must have this length, because the
offset sum that the baseline stage subtracts assumes that every summed record
reached every bin (section `Arithmetic`_). A summed record is open from its
strobe until the next strobe or for ``2L`` cycles, whichever ends it first, and
bins ``8L`` and above are not summed. Strobes are judged against the last
accepted strobe of the run, also after a framing error has ended its record. Let
``d`` be the number of cycles from the last accepted strobe to a new strobe.
While the run takes records, a strobe is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - no accepted strobe yet, or ``d > 2L``
     - The strobe starts a record on the path that aligns it.
   * - ``d = 2L``
     - The open record has just ended by length, and the new one starts on the
       same path. This is the normal back-to-back case.
   * - ``d < 2L``, ``d`` even
     - Framing error. The open record, if there is one, ends after ``d`` cycles,
       and the new one starts on the same path and is summed.
   * - ``d < 2L``, ``d`` odd
     - Framing error. The open record, if there is one, is summed through cycle
       ``d-1`` and ends. The new record is dropped and its samples are ignored.

FRAMING_ERRORS counts every framing error and STATUS.FRAMING is set. The next
strobe after a dropped record is again judged against the same accepted strobe.

A record that a strobe ends before its ``2L`` cycles is a short record. Its
samples are already in the spectrum, so it stays summed and counted, and
STATUS.SHORT is set. The bins that it did not reach then read low by OFFSET,
usually 0 after saturation, and software should discard that spectrum. A strobe
ends a record short in every state of the run, also when it is itself ignored
because the last record of the run has been accepted or STOP has been seen.

The odd case has to drop a record because accepting it would switch the path
while the previous record is still arriving, and two records would reach the
same banks in one cycle. The path therefore changes only at a strobe more than
``2L`` cycles after the last accepted one, when that record has left both paths.
A dropped record does not count toward RECORD_COUNT. Samples outside an open
summed record are ignored. A summed record that reaches ``2L`` cycles without a
strobe in cycle ``2L`` ends by length and counts in TRUNCATED_RECORDS, whether or
not samples follow. This holds for the last record of a run as well. A record
ended by a strobe, and a dropped record, are not counted there.

For example, take LENGTH = 3 (24 bins, 6 cycles) and strobes at cycles 0, 3, 5,
6, 11 and 17. The strobe at 3 is a framing error, so the record from 0 is summed
for 12 bins and is short, and the record from 3 is dropped. The strobe at 5 is
five cycles after the accepted strobe at 0, so it is a framing error as well,
although no summed record is open. The strobe at 6 is six cycles after 0 and
starts a record on the same path. The strobe at 11 ends that record after 20
bins, so it is short too, and its own record is dropped. The strobe at 17 comes
11 cycles after the one at 6, beyond the window, and starts a record on the
other path. Three records are summed, three framing errors are counted, and
STATUS.SHORT is set. With LENGTH = 2, records of 8 and 16 bins in turn at strobes
0, 2, 6, 8, 12 and so on give a framing error and a short record at every
strobe that follows an 8-bin record, although every record is summed.

Clipped samples
---------------

The chip's firmware merges the spectra of the two gain channels, and for each
run it must know whether a channel's ADC reached either end of its range,
because the sums of that channel are then distorted and the other channel must
be used. From release 1.2 the block counts the summed samples at either end of
the offset-binary range, code 0x000 or 0x3FF, in ADC_CLIPS.

We count at the lane stream that feeds the bank pairs (``acc_data`` with
``acc_valid``), behind the parity alignment, because exactly the samples that
the lane adders add pass there. ``scu_adc_in`` compares each of the four lanes
with both end codes and registers the number of matches, 0 to 4, as
``acc_clips`` one edge after the lane stream. It registers 0 when ``acc_valid``
is low. ``scu_run_ctrl`` adds ``acc_clips`` into the 32-bit ``cnt_adc_clips`` on
the next edge, beside the other counters, and clears it with them at START and
at a core reset. The counter wraps. Samples outside a summed record, bins ``8L``
and above, the samples of a dropped record and every sample while no run is
summing never enter the lane stream, so they are not counted.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Stage, for an ADC cycle sampled at edge ``t``
     - Direct
     - Extra register
   * - input registers
     - ``t``
     - ``t``
   * - record stage, strobe classified
     - ``t+1``
     - ``t+1``
   * - extra register
     -
     - ``t+2``
   * - lane stream (``acc_data``, ``acc_valid``)
     - ``t+2``
     - ``t+3``
   * - clipped lanes (``acc_clips``)
     - ``t+3``
     - ``t+4``
   * - ``cnt_adc_clips``
     - ``t+4``
     - ``t+5``

RECORDS_SUMMED counts a record at ``t+2`` of its strobe, so the samples of the
strobe cycle count in ADC_CLIPS two or three edges after their record. The last
summed cycle of a run counts at most two edges after SUMMING ends, while
DRAINING lasts at least ten edges, so the count is final before READOUT. The
compare and the 32-bit add sit in separate cycles, and neither lies on the
accumulate loop.

From release 2.1 ``scu_run_ctrl`` also keeps ``st_clipped``, which reads as
STATUS.CLIPPED. It is set on every edge at which a nonzero ``acc_clips`` goes
into the counter and then holds until START or a core reset, so it still shows a
clipped run after ADC_CLIPS has wrapped. It lands on the counter's edges, ``t+4``
and ``t+5`` in the table above.

The register side reads ``cnt_adc_clips`` straight from its core flops into the
read data register, as it reads the other counters. This is a core status
crossing into the AXI side, an ordinary path of one core period, and it is timed
with the inter-clock uncertainty of section `Clock pin skew`_ (110 ps of setup
into ``axi_clk`` and 58 ps of hold). The count can change on every core edge,
so unlike a command it is not held for two cycles. The AXI side reads it as a
level, and a read returns the value that all 32 flops hold at its
``s_axi_arready`` edge. STATUS.CLIPPED crosses in the same way.

Run sequence
============

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Code
     - State
     - What the block does
   * - 0
     - IDLE
     - waits for START, ignores the ADC port
   * - 1
     - CLEARING
     - after a core reset, writes zero to all bins in one sweep, sends nothing
   * - 2
     - SUMMING
     - sums records
   * - 3
     - DRAINING
     - waits for the last bank write, raises ``map_lock``, waits for ``map_lock_ack``
   * - 4
     - READOUT
     - sweeps the spectrum through the readout pipeline and streams the peaks

START starts a run in IDLE and is ignored in the other states. On the edge where
the core acts on it, the core latches RECORD_COUNT, LENGTH and OFFSET, clears the
counters and STATUS bits 3 to 7 and 9, and enters SUMMING. The spectrum is all
zero at this point, because the clear sweep or the previous readout cleared it. Each
accepted record increments RECORDS_SUMMED and adds OFFSET into a 39-bit offset
sum, so at readout the offset sum is OFFSET x RECORDS_SUMMED. A strobe is
classified one edge after it is sampled, and the counters, STATUS.FRAMING,
STATUS.SHORT and the end of summing follow on the edge after that.

Summing ends in one of three ways:

* RECORD_COUNT records have been accepted and the last one has ended, by the
  next strobe or on reaching ``8L`` bins.
* STOP has been seen while a record is open, and that record has ended.
* STOP is seen while no record is open (in a gap, after a dropped record or
  before the first record), and summing ends at once.

From the moment the last record is accepted or STOP is seen, strobes start no
record and count in IGNORED_RECORDS. They are not judged for framing. STOP sets
STATUS.STOPPED whenever it meets SUMMING, also when the count ends the run at the
same time, and is ignored in the other states. START and STOP in one write meet
the same state, so only one of them can act. A stopped run is read out with the
offset sum of the records that it holds.

When DRAINING is entered at edge ``d``, a countdown runs over the next seven
edges. That covers the way of the last summing request from the record stage to
its bank write, and the edge that returns the macro enables to low. The core
raises ``map_lock`` at ``d+8`` and starts the sweep once it sees
``map_lock_ack`` (section `Noise map and its lock`_).

READOUT ends in the first cycle in which the readout pipeline reports that it
holds nothing (``ro_busy`` low), at least two cycles after the edge that took the
last step. The last step counts as taken only on an enabled edge (section
`Stalls`_), and ``ro_busy`` stays high until the end mark of the sweep has left
the output stage and the last record has been transferred. A stream held back
at the end of a sweep therefore keeps the core in READOUT, START is ignored and
records count as ignored, and the bins still waiting in ``rd_q`` are never read
over by the next run. DONE is set only after the last transfer. On the next edge the core returns to IDLE, drops ``map_lock``, sets
DONE and writes NO_PEAKS (set when no record was sent). The spectrum is then
cleared for the next run.

A core reset in any state ends the run without a readout. The clear sweep that
follows has the readout's schedule without the reads. Its 4,096 steps start at
the second edge after the reset ends, one step per edge, and each writes zeros
into the bins of its step on its group's write edge. The core goes IDLE eight
edges after the last step, when the last zero has landed.

Readout
=======

Sweep step ``j`` (0 to 4,095) reads bins ``4j`` to ``4j+3``, that is banks 0 to 3
at address ``j / 2`` for even ``j`` and banks 4 to 7 for odd ``j``, and writes
zero back three edges later. Segment ``j / 32`` covers 128 bins. Its noise-map
entry is read together with each even step. The baseline and threshold words
are loaded on the even step's enabled edge and held for the odd step that
follows, which lies in the same segment, so the map is read once per pair of
steps. The step's sums reach the baseline stage (``ro_sum``) two enabled edges
after the read.

Stalls
------

All readout stages move on one registered stage enable, ``ro_en``. At an edge
where it is high every stage takes one step, from the bank reads to the output
FIFO, and where it is low all of them hold. A bank reads only at an edge where
``ro_en`` is high. ``ro_en`` changes only on even edges, where it is loaded with
READOUT and ``ro_room``. The enabled edges therefore come in pairs of an odd and
an even edge, and a resumed read never falls on a write slot. The first
pair of a sweep leaves its odd edge empty, and step 0 reads on the first enabled
even edge. Each bank keeps its read in its own ``rd_q`` until the stage behind
takes it, because the macro's read data does not hold once its enable falls.

The output FIFO has four entries. ``ro_room`` is registered low once the FIFO
holds two or more records after an edge. ``ro_en`` follows one or two edges
later, depending on the pair boundary, so at most two more records arrive, and
the two free entries take them.

With ``pk_tready`` held high the sweep does not stop and takes 4,096 cycles. The
testbench's ``workload`` run measures the cycles from the first to the last peak
record of a spectrum with two peaks in its first 64 bins and one that ends at
bin 16,383, and prints ``FIGURE readout_cycles N``. The second early peak
releases the first record at once, so four bins per cycle put the figure
between 4,000 and 4,096.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Operation
   * - read
     - four bins from the banks, and with each even step the segment's noise-map entry
   * - baseline
     - subtracts the offset sum and the segment's baseline, saturates to 32 bits.
       A step without ``ro_valid`` gives zeros, which supply the bins past 16,383.
   * - smoothing
     - binomial filter as a cascade of pair sums, with one register stage per
       four of them (weights 1 4 6 4 1) and a last stage of two (1 2 1) when
       ``SMOOTH_TAPS - 1`` is not a multiple of four
   * - threshold
     - marks each bin above its segment's threshold
   * - peak detect
     - finds runs of four or more bins above threshold, across lanes, steps and segments
   * - features
     - width, area, height and moment of each peak, exact
   * - divider
     - normalizing shift, eleven radix-4 stages and one radix-2 stage, one peak per step
   * - output
     - holding register, four-entry FIFO and stream master, ``pk_tlast`` on the
       last record of the spectrum

With ``n = SMOOTH_TAPS`` and ``h = (n-1)/2`` the smoothing has ``S`` register
stages, 1 for three and five taps and 2 for seven and nine. Its output lags by
``h`` bins, so lane ``k`` of smoothed step ``J`` holds bin ``4J + k - h``. A run
ends in the step that holds the first bin below threshold after it, which is
step ``J = (last bin + 1 + h) / 4``. The peak detector keeps the moment of the
open run as ``K``, the sum of ``k x y`` over the run's bins, less four times the
run's area at the start of each further step that it spans. One multiply at the
end then gives ``M = (4J - h) x A + K``, kept modulo 2^60, which is exact since
``M < 2^60``. The divider's quotient ``q`` has 23 bits, and the centroid is
``q[22:1] + q[0]``.

At most one peak ends in a step, because a peak and the bin that ends it take
five bins and a step has four. A peak reaches the holding register ``S + 18``
enabled edges after the edge that takes step ``J``. The holding register keeps
it until the next peak or the end of the sweep shows whether it is the last,
which decides ``pk_tlast``. The end mark travels with the step after the flush
step, and the last record reaches the FIFO ``S + 21`` enabled edges after the
edge that takes ``ro_last``.

Arithmetic
----------

The testbench's reference model follows these rules bit for bit. ``sum[i]`` is
bin ``i`` of the spectrum, ``s(i) = i / 128`` its segment, and ``baseline[e]``
and ``threshold[e]`` are the two words of noise-map entry ``e``.

1. Baseline. ``x[i] = sat32(sum[i] - (offset_sum + baseline[s(i)]))``. The
   subtraction is exact (it needs 41 bits with sign), and ``sat32`` clamps
   results below 0 to 0 and above 2^32-1 to 2^32-1. The offset sum is right
   for every bin only when every summed record reached every bin. A short
   record (section `Framing and parity alignment`_) leaves the bins that it
   did not reach low by OFFSET, and STATUS.SHORT reports it.

2. Smoothing. With ``n = SMOOTH_TAPS`` and ``h = (n-1)/2``,
   ``y[i] = (C(n-1,0) x[i-h] + C(n-1,1) x[i-h+1] + ... + C(n-1,n-1) x[i+h]) >> (n-1)``,
   where ``x`` is 0 outside bins 0 to 16,383. The shift truncates. The
   coefficients add up to 2^(n-1), so ``y`` fits in 32 bits.

   .. list-table::
      :header-rows: 1
      :widths: 20 60 20

      * - Taps
        - Coefficients
        - Shift
      * - 3
        - 1 2 1
        - 2
      * - 5
        - 1 4 6 4 1
        - 4
      * - 7
        - 1 6 15 20 15 6 1
        - 6
      * - 9
        - 1 8 28 56 70 56 28 8 1
        - 8

3. Threshold. Bin ``i`` is above when ``y[i] > threshold[s(i)]``, compared as
   unsigned numbers. The segment is that of the bin itself, although its
   smoothed value may draw on bins of the next segment.

4. Peaks. A peak is a maximal run of four or more consecutive bins above
   threshold. It may cross lanes, steps and segments, start at bin 0 and end at
   bin 16,383. Shorter runs are dropped.

5. Features. Over the bins ``i`` of a peak, the width ``w`` is their count, the
   area ``A`` is the sum of ``y[i]``, the height ``H`` is the largest ``y[i]``,
   and the moment ``M`` is the sum of ``i x y[i]`` with ``i`` the global bin
   number. All are exact, with ``w <= 16,384``, ``A < 2^46`` and ``M < 2^60``.
   Since ``y > threshold >= 0`` on the bins of a peak, ``A >= 4``.

6. Centroid. With ``s = max(0, bitlen(A) - 24)``, where ``bitlen`` is the number
   of significant bits, ``q = floor(512 x (M >> s) / (A >> s))`` and the centroid
   is ``(q + 1) >> 1``. This rounds ``256 x (M >> s) / (A >> s)`` half up and
   gives the mean bin with 8 fraction bits, below 2^22. For example, an area of
   2^33 has 34 significant bits, so both sums are shifted right by 10 bits before
   the divide.

7. Output. The records leave in bin order, ``pk_tlast`` marks the last record of
   the spectrum, and a spectrum without peaks sends nothing and sets NO_PEAKS.
   The record layout is given in the interface specification, section Peak
   stream. From release 2.1 the top byte carries the record format and the
   run's flags (section `Run-quality flags (release 2.1)`_).

As an example, take a run of ten records with OFFSET = 512, baseline 0 and
threshold 50 in segment 0, where bin 10 sums 6,120 and its neighbours 5,120.
Then ``x[10] = 1,000`` and the other ``x`` are 0. With five taps, bins 8 to 12
smooth to 62, 250, 375, 250 and 62 (62.5 truncates to 62). All five are above
50, so they form one peak across steps 2 and 3 with ``w = 5``, ``A = 999``,
``H = 375`` and ``M = 9,990``. Then ``s = 0``, ``q = 5,120`` and the centroid is
2,560, which is bin 10.0. In release 2.1 the record reads
``0x1000_0001_7700_0000_0003_e700_0500_0a00``, where the top byte 0x10 is
FORMAT 1 with no flag set. Earlier releases send the same record with a zero top
byte.
A case with rounding is a peak at bins 200 to 203 with ``y`` = 5, 7, 9 and 4.
There ``A = 25``, ``M = 5,037``, ``256 x M / A = 51,578.88`` and the centroid is
51,579.

Noise map and its lock
======================

Noise-map entry ``e`` (0 to 127) holds the baseline (bits 31:0) and the
threshold (bits 63:32) of segment ``e``, which is bins ``128e`` to ``128e+127``.
Software writes it on ``axi_clk`` through the register port, and the readout
reads it on ``clk``. Its contents are unknown after power-up, so software must
write all 128 entries before the first readout. Neither reset changes them.

Each 32-bit word is written on its own. The AXI side turns a word's byte
strobes into the register file's bit mask, so a write changes only the strobed
bytes of its own word and the other word of the entry keeps its value. Nothing
is held back waiting for the other half, so the two words can be written in
either order, alone, or in separate runs, and each is accepted or refused by the
lock on its own. For example, with entry 5 at baseline 1,000 and threshold 200,
a write of 150 to the threshold word leaves the baseline at 1,000.

A map write that lands while the sweep reads the map would change a segment in
the middle of a readout. We prevent this with a four-phase handshake of two
levels. When the DRAINING countdown has run out and ``map_lock_ack`` is low, the
core raises ``map_lock``. The AXI side samples ``map_lock`` at every AXI edge. A
map write whose handshake falls on an edge that sees it high answers SLVERR and
is dropped, and the same sample becomes ``map_lock_ack``. An accepted map write
lands on the AXI edge after its handshake, so by the time the core sees
``map_lock_ack`` every accepted write has landed. The core enters READOUT on the
core edge after the AXI edge that raises ``map_lock_ack``, which is two or three
edges after ``map_lock`` rose, and the first map read follows. When the
readout ends, the core drops ``map_lock`` and the AXI side drops
``map_lock_ack`` at its next edge. A map write therefore either lands before the
first map read of the sweep and holds for the whole readout, or is refused.

STATUS.MAP_LOCKED shows ``map_lock``. The AXI side holds ``map_lock_ack`` low
while it is in reset, and the core then waits in DRAINING. A core reset drops
``map_lock``.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 24 10 16 26

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Clocks
   * - spectrum banks 0 to 7
     - ``fakeram7_2048x39``, single port
     - 8
     - 20.33 x 166.6
     - ``clk``
   * - noise map
     - ``fakeregfile_128x64``, one write and one read port
     - 1
     - 8.36 x 33.6
     - write ``axi_clk``, read ``clk``

Each macro sits behind a wrapper (``scu_spectrum_ram`` and
``scu_noise_map_ram``). The kit's simulation models cannot be used. The bank
model ORs each write into the old word, so a clear that writes 0 leaves the old
sum (and X after power-up), and 7 + 1 stores 15. The register file's model has
the ports of a single-port RAM, not the two-clock ports of its LEF and Liberty.
The project therefore has its own models of both macros, written from their
Liberty views and named as the macro models everywhere. They perform a plain
write (per bit under the write mask in the register file), return the old word
on a read during a write to the same address, and give unknown read data in the
cycle after an edge where the enable was low.

All signal pins of both macros are on one edge on M4. The Liberty views are
typical only (clock to read data 218 ps, setup and hold 50 ps at every input),
so timing applies a 10% derate on top of the 5% OCV. Figures that rest on these
views are estimates.

Clock gating and scan
=====================

Clock gates are instances of ``scu_clock_gate``, which wraps an ICG cell with a
test enable. Each bank pair, macros included, runs on a gate that is open while
the core is not IDLE, and inside the pair each bank's ``rd_q`` and ``sum_q`` and
the pair's ``ro_sum`` have gates of their own. Each readout stage is gated by
``ro_en``, the segment words by the even enabled edges, and the peak capture,
the divider stages, the holding register and each FIFO entry by their valid bits
as well. On the AXI
side the write payload, each run parameter and the read data have gates. The raw
pipe is not gated. Each gate's enable is the caller's enable ORed with its
domain's reset, and ``scan_en`` drives all test enables, so that all registers
shift in scan mode.

From release 2.2 the noise map has two gates of its own inside
``scu_noise_map_ram``. ``u_read_gate`` passes ``clk`` to the macro's ``rclk``
only in cycles that read the map, and ``u_write_gate`` passes ``axi_clk`` to
``wclk`` only in cycles that write it. Each is enabled by the registered port
enable that the macro samples on the same edge (``ren`` or ``wen``), so the
macro sees the same accesses as before. The gates are there for power, because
the macro's views charge about 1.35 pJ on every clock edge whether the macro is
enabled or not. They clock nothing but the macro, which has no reset, so their
enables carry no reset term. ``scan_en`` drives their test enables like all the
others. Up to release 2.1 the map hangs on the ungated roots.

All flops are scan flops. The 16 chains are split by clock domain, so that each
chain holds flops of one clock only, and they are stitched by location after the
first global placement. Once the clock tree is built, each chain is reordered so
that consecutive flops share a clock leaf, or at least a clock gate, because a
hop between two gates needs about 9 ps more hold than one inside a leaf (run
route-06). The reorder keeps each chain's flops, length and ports. ``scan_en`` is buffered as a tree. ASAP7 scan flops have
only an inverted output, so each stage inverts, and a chain of odd length
delivers its input inverted. ``scan_en`` must be low in functional mode. In scan
shift both clock ports carry the 100 MHz scan clock.

Floorplan
=========

The floorplan follows the data flow. Samples enter on the west, are summed in a
row of banks along the south edge, rise into the readout strip above the row and
leave on the east. The register port sits on the north.

The eight banks stand upright in one row, flush with the south edge of the core.
Each pair is a mirrored bank, a channel of about 20 um and a bank facing it, so
that both pin edges open onto the channel where the pair's lane logic sits. Bank
``k`` is the western bank of pair ``k`` and bank ``k+4`` the eastern one. The
pairs stand back to back, pairs 0 to 3 from west to east, and the row is
242.64 um wide. In the kit's orientation a bank's read data pins take the lowest
68 um of its pin edge, the write data the next 68 um and the address and
controls the top. We flip both banks of a pair vertically (R180 for the western
bank, MX for the eastern one), so that the read data pins and ``rd_q`` sit at
the north end of the channel, next to the strip that reads them.

The core is 272.592 x 227.340 um and the die 276.912 x 231.660 um, with a margin
of 2.16 um (eight rows) around the core. A column of 14.98 um on each side of the
row holds the ADC input registers, the alignment register and raw stage 1 on the
west, and raw stage 2 and the stream output registers on the east. The columns
are placement regions only during global placement and are removed at its end.
When we kept them through legalisation, they shut out the port and hold buffers,
which landed east of bank 0 and pulled every raw bit across the bank on M6 (run
grt-01). The strip of 60.74 um above the row holds the readout pipeline flowing
west to east, from the baseline stage to the divider and output FIFO. The noise
map stands at the strip's west end above pair 0, with its pins towards the
baseline stage that reads it. The AXI slave sits under its pins in the middle of
the north edge.

.. list-table::
   :header-rows: 1
   :widths: 12 56 12 20

   * - Edge
     - Ports
     - Pins
     - Layer
   * - west
     - ``adc_data``, ``adc_start``, ``raw_in``, ``scan_in``
     - 313
     - M4
   * - east
     - ``raw_out``, ``pk_tdata``, ``pk_tvalid``, ``pk_tlast``, ``pk_tready``, ``scan_out``
     - 403
     - M4
   * - north
     - ``s_axi_*``, ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``, ``scan_en``
     - 111
     - M5

On the west edge the ADC pins sit at the middle of the bank row and ``raw_in``
along the rest of the row. On the east edge ``raw_out`` runs along the row and the
peak stream beside the strip. The register port takes the middle 200 um of the
north edge, with the clocks and resets at its centre. The scan pins are spread
evenly up the side edges, because the chains are stitched in bands from south to
north. The east edge is the most crowded, with a pin every 0.56 um along its
226 um, which is about one in 12 M4 tracks. The west edge has one every 0.72 um.

Signals route on M1 to M7. The bank buses stay in their channels on M2 to M4,
because every register that drives or takes them sits in front of the pins. The
raw bus crosses the macro field with repeaters in the channels, which the macros
leave free since they block only M1 to M4. It runs 51% of its length on M6
(run route-02).

The power grid has M1 and M2 rails along the cell rows and straps on every
layer from M5 up. M5 straps (0.12 um wide, each net every 5.4 um) reach down to
the rails and to the banks' M4 supply pins, which run across each bank. Over
the noise map the M5 straps are placed every 1.08 um, because the macro drew its
current through a single pair of core straps. Above them come M6 straps
(0.288 um, every 10.8 um), M7 straps (0.544 um, every 10.8 um) and a mesh of M8
and M9 straps (1.6 um, every 21.6 um). The M9 straps also form the block's
supply pins. The measured drop is given in section `Static IR drop`_.

Clock trees
-----------

Both roots stand in the strip under the north pins, at (124.9, 223.6) um for
``clk`` and (125.2, 221.4) um for ``axi_clk`` (run route-03). A macro clock pin
loads as much as 50 register clock pins, so we keep it out of the tree build.
Afterwards each macro clock pin gets a buffer of its own, of the leaf buffer's
size and driven from the input of the leaf buffer of its nearest pin register.
The macro is then clocked together with the registers that drive it, and the
leaf keeps its slew. Only a register on the same clock net qualifies, so a bank
stays behind its pair's gate.

The ``axi_clk`` tree holds about 145 registers against about 6,650 on ``clk``
and came out about 150 ps early, which broke hold into the core. A chain of six
buffers at the ``axi_clk`` root delays the whole tree until its crossing
registers meet the mean arrival of the ``clk`` registers that they talk to. In
the routed layout the two groups are 7.7 ps apart at SS (262.7 and 255.0 ps,
run route-03).

Vt
==

LVT is the base flavour for logic, flops and the clock tree. SLVT is used only
where timing repair needs it and stays within 32% of cells.

Layout results
==============

The routed layout with ``SMOOTH_TAPS`` = 9 on the frozen outline measures as
follows at sign-off (run signoff-10). The power and static drop are given in
section `Static IR drop`_.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - setup slack at SS, functional mode
     - +64.9 ps
   * - hold slack at FF, functional and scan shift
     - +7.3 ps
   * - clock skew
     - 20.9 ps
   * - port skew
     - 10.5 ps
   * - clock pin slew at TT
     - 33.6 ps
   * - routed cells (taps and fillers aside)
     - 31,876
   * - SLVT share
     - 8.4%
   * - hold buffers
     - 3,824
   * - utilization (cells, taps and macros)
     - 52.6%

Hold is repaired to 2 ps at FF before and after detailed routing, and an ECO on
the routed database mends any end that still fails on the parasitics that
sign-off extracts (run route-05). Of the 3,824 hold buffers, 2,133 serve macro
inputs, 922 serve paths from input ports, whose minimum budget is 0 ps, 563
serve other data inputs and 206 serve scan hops (run route-06). The paths
through the macros rest on the typical-only SRAM views, so their slack is an
estimate.

The ECO of release 1.1 adds 101 delay cells in front of 98 crossing endpoints
and moves no cell (run eco-02). On the release 1.1 constraints that layout has
+64.9 ps of setup at SS and +5.3 ps of hold at FF, on a crossing path, with
31,977 cells and the same SLVT share, skews and utilization (run signoff-13).

The ECO of release 1.2 copies the clipped-sample counter and the new cones of
the read data, read error, arready, write ready and payload gate registers into
that layout. It adds 460 gates and 35 registers, removes 198 gates of the old
cones and puts 6 hold buffers in front of new paths, and no cell of the 1.1
layout moves (run eco-03). Its sign-off figures are in run signoff-16.

Spare cells
===========

Release 1.2 also seeds spare cells, so that a later change of a few gates can be
made in the metal layers alone. A cluster of ten cells stands on each point of a
grid over the core that lies at least 5 um from a macro: two ``INVx1``, a
``NAND2x1``, a ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, a ``BUFx2``, an
``AO22x1`` and a ``DFFHQNx1``, with a ``TIELOx1`` that ties every input low. The
kit has no 2:1 mux, so the ``AO22x1`` with one of the inverters on its select
stands in for one. The outputs are left open and the cells are marked
dont_touch. The flop's clock and data are tied low as well, so it is an
unclocked register until a change connects it. Sign-off's structure, constraint
and equivalence checks accept it, the flow's endpoint check leaves out a clock
pin that a tie cell drives on a dont_touch cell, and the sign-off configuration
lists the spare flops under the frozen clock tree's exceptions, where they show
as added sinks.

The grid's columns stand half a bank pair (30.33 um) apart, placed so that one
runs down the middle of each pair's channel, and its rows 32.4 um apart. That
gives 36 clusters, 360 cells or 1.1% of the layout's cells: 16 clusters in two
rows across the readout strip and 20 in the four channels, five in each. The
side columns and the bank row get none, because no grid point lies 5 um clear
of a macro there, and neither does the south margin. A change can therefore
find a spare of each kind within about 15 um across and 16 um along any point
of the strip and of each channel. The README's picture of release 1.2 shows the ECO's cells in red
and the spares in blue.

Derived sizes and margins
=========================

Outline
-------

The planned size is about 25,000 logic cells at ``SMOOTH_TAPS`` = 9, and the
cell count is capped at 50,000, twice that. The first estimate was 48,000 cells
of about 6,500 um2 (about 0.135 um2 a cell), until trial synthesis measured
22,337 to 25,109 logic cells for three to nine taps (run synth-taps). The macros
take 8 x 20.33 x 166.6 = 27,096 um2 for the banks and 8.36 x 33.6 = 281 um2 for
the noise map, about 27,380 um2 together. At 53% utilization, counting macros,
the estimated cells and the macros need (6,500 + 27,380) / 0.53 = 63,900, or
about 64,000 um2. At 1.2:1 that is 277 um wide (sqrt(64,000 x 1.2)) and 231 um
high.

We set ``SMOOTH_TAPS`` to 9, the value nearest the first estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``SMOOTH_TAPS``
     - Logic cells (run synth-taps)
   * - 3
     - 22,337
   * - 5
     - 22,962
   * - 7
     - 24,246
   * - 9
     - 25,109

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First estimate
     - Synthesized (``SMOOTH_TAPS`` = 9)
   * - logic cells
     - 48,000, now planned at about 25,000
     - 25,109
   * - cell area
     - about 6,500 um2
     - 3,852 um2
   * - flops
     - about 7,000
     - 6,787
   * - ``SMOOTH_TAPS``
     - 5 (3 to 9 acceptable)
     - 9

Sized from the synthesized cell area and the macros at 53%, the core would be
(3,852 + 27,377) / 0.53 = 58,923 um2, or 265.95 x 221.67 um. The layouts up to
run signoff-04 used that outline and routed at 55.7%, which is why the outline
was frozen from the routed area instead.

Outline at RTL freeze
---------------------

Buffers, taps and hold repair make the routed area larger than the synthesized
one, so the outline is frozen from the routed area. Cells, taps and macros take
32,808 um2 in the routed layout (run signoff-02). At 53% and 1.2:1 the core is
272.592 x 227.340 um, which is 5,048 sites of 0.054 um by 842 rows of 0.270 um,
or 61,971 um2 at 52.94% utilization. With the core margin of 2.16 um the die is
276.912 x 231.660 um, or 64,149 um2. The floorplan script takes the core as 5,048
sites by 842 rows and no longer sizes it from the netlist. The layouts before
run route-04 used the outline sized from the synthesized area (core 265.95 x
221.67 um, 55.7% when routed).

Channels and columns
--------------------

The eight banks are 8 x 20.33 = 162.6 um wide. Four channels of 20 um bring the
row to 242.64 um. In the core of 272.592 x 227.340 um that leaves
(272.592 - 242.64) / 2 = 14.98 um for each side column and 227.34 - 166.6 =
60.74 um for the strip above the row.

A channel of 20 x 166.6 um holds about 230 flops of its pair (``rd_q``,
``sum_q``, addresses and the forwarding state of two banks), the lane adder, the
hold buffers of its two banks and a quarter of the raw bus repeaters. That is
about 170 um2 of cells, or 5% of the channel, so the width is set by pin access
and wiring, not by cells. Each bank has 92 signal pins on its channel edge. The
channel offers about 550 vertical tracks on M3, 416 on M5 and 312 on M7, against
about 150 signals that run along it (the ``rd_q`` outputs towards the strip, the
samples and the addresses). Each side column holds about 400 flops, about 7% of
its area.

Accumulate loop
---------------

The loop runs from ``sum_q`` or ``rd_q`` through the select and the 39-bit add
back to ``sum_q``. At SS with LVT cells we estimate about 0.45 ns of logic
(clock to output, the four-way AND-OR select, about eight levels of a prefix adder at
about 35 ps a level, and setup) and about 0.13 ns of wire along the channel,
0.58 ns in all. With the 5% late derate that is 0.61 ns. The cycle offers
1.25 ns less 30 ps of setup uncertainty, 1.22 ns, and launch and capture share
most of their clock path, so about 0.6 ns is left for wire that the 167 um bank
edges stretch. In the routed layout the loop is not the worst path. The
flow's worst setup path lies in the smoothing stage (``u_smooth.g_stage[1].level_q``
to ``g_stage[2].level_q``, +40.3 ps on the flow's own extraction, run route-03).

Macro paths
-----------

These figures rest on the typical-only macro views and are estimates. With the
10% derate, clock to read data is 218 x 1.1 = 240 ps, and setup and hold become
55 ps.

* Read. The bank's read data reaches ``rd_q`` in the channel beside its pins.
  Against 1.22 ns this leaves about 0.95 ns after the macro's 240 ps and the
  flop's setup.
* Write, address and enables. A channel flop drives each bank input through its
  hold buffers. Clock to output, about 100 ps of hold buffers at SS, short wire
  and 55 ps of setup use about 0.25 ns of the 1.22 ns.
* Hold. Each bank input needs 55 ps plus the 8 ps hold uncertainty, less the
  launching flop's clock to output at FF. We plan about 55 ps of added delay at
  each input, which is three buffers of about 18 ps at FF. The eight banks have 52
  signal inputs each (11 address, 39 data, chip enable and write enable), so
  416 inputs need about 1,250 hold buffers, about 90 um2 in the channels. The
  noise map's 144 inputs need about 430 more in the strip.

Raw bus
-------

The bus is registered twice inside the outline, stage 1 in the west column and
stage 2 in the east column, so ``raw_out`` follows ``raw_in`` by two cycles, one
less than the three allowed. The input budget of 450 ps leaves
1.25 - 0.45 - 0.03 = 0.77 ns from pin to stage 1, and the output budget the same
from stage 2 to pin, for an input buffer and less than 20 um of wire. Between the
stages the bus runs about 260 um on M6. Unbuffered, minimum-width M6 gives about
3.1 kohm and 46 fF over that length, about 55 ps of wire delay, so the repeaters
in the four channels (1,024 buffers) are there for slew. The path uses about
0.3 ns of 1.22 ns. Over the macro field the bus takes 256 of the about 2,600 M6
tracks.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers (the
constraints use ``at_mean_arrival``), so the clock tree's insertion delay does
not come out of them. The registers of each interface are balanced to that mean.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 32

   * - Interface
     - Budget
     - Period
     - Left inside
   * - ``adc_*``, ``raw_in`` (in)
     - 450 ps
     - 1.25 ns
     - 0.77 ns to the first register
   * - ``raw_out`` (out)
     - 450 ps
     - 1.25 ns
     - 0.77 ns from the last register
   * - ``pk_tdata``, ``pk_tvalid``, ``pk_tlast`` (out)
     - 550 ps
     - 1.25 ns
     - 0.67 ns from the output registers
   * - ``pk_tready`` (in)
     - 550 ps
     - 1.25 ns
     - 0.67 ns to the FIFO and output register enables
   * - ``s_axi_*`` (in and out)
     - 1,000 ps
     - 2.5 ns
     - 1.44 ns after 60 ps of uncertainty

``pk_tready`` is the only port input with a wide fanout, so it is buffered as a
small tree next to the east column.

Static IR drop
--------------

The limit is 2% per rail. We design against 2% of the SS supply,
0.02 x 0.63 V = 12.6 mV, and against the currents at that voltage, which is
tighter than the 14 mV of 2% of the typical 0.7 V at which sign-off judges the
drop. The macro powers are given, and the logic power is our estimate until the
workload runs on a layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Load
     - Power
     - Current per rail at 0.63 V
   * - eight banks
     - 8 x 3 mW
     - 38 mA
   * - noise map
     - 0.5 mW
     - 0.8 mA
   * - logic (estimate)
     - about 10 mW
     - about 16 mA

The M9 straps are the supply pins, so the drop inside the block builds up only
between them and the loads. The banks are the densest load, 1.4 uA per um2 at
0.63 V over their area and about 1.0 uA per um2 averaged over the row, against
about 0.4 uA per um2 for the logic. We take the kit's sheet resistances (about
0.46 ohm per square on M5, 0.38 on M6, 0.40 on M7 and 0.34 on M8) and via
resistances (11.8 ohm for V5, 8.2 for V6 and V7, 6.3 for V8). Each strap segment
between two crossings of the layer above is fed from both ends and loaded evenly,
so its worst drop is an eighth of its current times its resistance.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Segment at the worst bank
     - Drop (estimate)
   * - M5 strap, 10.8 um between M6 straps, 82 uA
     - 0.4 mV
   * - vias M5 to M6, two cuts
     - 0.5 mV
   * - M6 strap, 21.6 um between M7 straps, 0.33 mA
     - 1.2 mV
   * - vias M6 to M7
     - 0.7 mV
   * - M7 strap, 43.2 um between M8 straps, 0.93 mA
     - 3.7 mV
   * - vias M7 to M8
     - 0.8 mV
   * - M8 strap, 43.2 um between M9 straps, 1.9 mA
     - 2.1 mV
   * - vias M8 to M9
     - 0.1 mV
   * - total
     - about 9.5 mV

The total adds the worst point of every layer, although they do not all fall in
one place, so it is pessimistic. It stays under 12.6 mV. The M7 and M8 segments
dominate.

The first routed layout missed the limit with this grid, at 2.59% on VDD and
2.99% on VSS (run signoff-01). The drop rose along the west edge, which lies
between two M9 supply straps at 43.2 um, and at the noise map, which drew its
current through one pair of core M5 straps. We halved the M7 pitch to 10.8 um
and the M8 and M9 pitch to 21.6 um, and placed M5 straps every 1.08 um over the
noise map. Sign-off then read 1.31% (9.2 mV) on VDD and 0.95% (6.7 mV) on VSS
at TT with 53.9 mW (runs route-03 and signoff-02), and on the frozen outline
1.23% (8.6 mV) and 1.00% (7.0 mV) with 53.8 mW (run signoff-06). The layout of
release 1.0 reads 1.21% (8.5 mV) and 0.98% (6.8 mV) with 53.7 mW (run
signoff-10). The macro currents come from their typical views, so these figures
are estimates.

Scan chains
-----------

Synthesis gives 6,787 flops (run synth-taps), of which 145 are in the AXI
domain (run cts-01). Splitting the 16 chains by clock domain gives one chain of
145 flops for ``axi_clk`` and fifteen of 442 or 443 flops for ``clk``. At the
100 MHz shift clock the longest chain loads in 4.43 us. The 35 registers of
release 1.2 joined chains 3, 4, 6 and 9, which make chain 9 the longest at 470
flops (4.70 us).

SLVT share
----------

The limit of 32% is 10,899 of the 34,061 placed cells. The loop estimate above
leaves about half the cycle in LVT, so we expect SLVT only on the few paths that
repair picks. The routed layout stays well under the limit (section
`Layout results`_).

900 MHz grade
=============

Release 2.0 is a faster grade of the same block. At 900 MHz the four lanes take
3.6 GS/s. The function, the register map (ADC_CLIPS included), the ports and the
outline with every pin's shape, layer and position are those of release 1.2, so a
chip can place either grade on the same site and nothing at the ports tells them
apart. The grade is a new layout of the same RTL, made by the flow of release 1.0
with its own constraints (``constraints/scu_900_*.sdc``), settings
(``flow/scu/grade_900.tcl``), build folder (``build/scu900``) and sign-off
configuration (``signoff/scu_900.toml``). Release 1.2 stays the 800 MHz product and
is still built and signed off from the same sources.

Clocks of the grade
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 30 ps
     - 8 ps
   * - ``axi_clk``
     - 2.222 ns (450 MHz)
     - 60 ps
     - 8 ps
   * - both, scan shift
     - 10 ns
     - 30 ps, 60 ps
     - 8 ps

``axi_clk`` is still ``clk`` divided by two and rising with it, and the crossings
are still timed at one core period. The 50 ps that release 1.1 allows between the
clock pins (section `Clock pin skew`_) is in the grade's constraints from the first
run, as inter-clock uncertainty on the crossings (110 ps of setup into
``axi_clk``, 80 ps into ``clk`` and 58 ps of hold both ways), so the flow repairs
the crossings for it and no ECO adds it later.

Margins at 1.111 ns
-------------------

The core period falls by 139 ps and the AXI period by 278 ps. Hold budgets do not
depend on the period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - 800 MHz grade
     - 900 MHz grade
   * - core register to register (period less uncertainty)
     - 1.22 ns
     - 1.081 ns
   * - AXI register to register
     - 2.44 ns
     - 2.162 ns
   * - crossing, ``clk`` into ``axi_clk``
     - 1.14 ns
     - 1.001 ns
   * - crossing, ``axi_clk`` into ``clk``
     - 1.17 ns
     - 1.031 ns
   * - ``adc_*``, ``raw_in`` to the first register, last register to ``raw_out``
     - 0.77 ns
     - 0.631 ns
   * - ``pk_*`` to and from their registers
     - 0.67 ns
     - 0.531 ns
   * - ``s_axi_*`` to and from their registers
     - 1.44 ns
     - 1.162 ns

The accumulate loop was estimated at about 0.61 ns with the late derate (section
`Accumulate loop`_), which leaves about 0.47 ns for wire at 1.081 ns. The bank
pin paths used about 0.25 ns and the read path about 0.3 ns of the cycle, so
both keep most of it. The raw bus between its stages uses about 0.3 ns of
1.081 ns. The port budgets in ps are unchanged, so what they leave inside falls
by the whole period change.

Release 1.2 screened against these cuts (run screen-01) has 395 setup endpoints
that the shorter periods break: the ADC_CLIPS counter (6 endpoints, worst
-103.5 ps after the cut), the smoothing stages (40, -75.3 ps), peak detection
(44, -74.5 ps), the divider (263, -63.6 ps), the baseline (41, -33.4 ps) and one
bit of the accumulate loop (-0.2 ps). No path launched and captured by
``axi_clk``, port paths included, has less than 278 ps. Synthesis at 1.111 ns and
the flow's repair make all of them fast enough without a change to the RTL
(section `Results of the grade`_), so the grade keeps every register and edge of
release 1.2, the counter's t+4 and t+5 read edges and the loop's single cycle
among them.

Power of the grade
------------------

Logic and macro views draw about 12.5% more at 900 MHz. The static drop is judged
with the specification's macro powers scaled to the frequency, 3.375 mW a bank and
0.5625 mW for the noise map, 27.56 mW in all. From the 1.2 figures (7.59 mW of
logic and 21.68 mW of macro views) we expect about 33 mW, so about 61 mW with the
allowance, and a drop of about 1.4%, within 2%.

Layout of the grade
-------------------

The grade's layout starts from the floorplan of release 1.0 (outline, bank row, keep-outs, power
grid and side columns), with three changes that only the grade's settings turn on.

* Pins. Every signal pin is placed from a table written from the 1.2 layout
  (``flow/scu/pins_release12.txt``), so shapes, layers and positions equal those of release 1.2.
* Spare cells. Global placement starts with 36 fixed clusters of the ten cells of section `Spare
  cells`_, one for every 30 x 30 um of logic area: 18 in the readout strip, 12 in the four
  channels (three each) and 6 in the side columns (three each), at least 4 um beyond every macro
  halo. The flop of each cluster is an ``SDFHx1`` with D tied low and its clock on the ``clk``
  port's net, so the location stitch puts it on its nearest chain and the tree builder on its
  nearest leaf. A metal-only change then rewires only its D and QN. The other inputs are tied low
  and the gates are dont_touch.
* Macro clocks ahead of their registers. Every macro input needs about 50 ps of hold (section
  `Macro paths`_), which 1.0 gave with about 2,100 buffers. In the grade, each macro's clock buffer
  climbs its branch, never past a clock gate, until the macro leads the registers that drive its
  pins by up to 40 ps at FF. The branches give the banks 11.6 to 29.7 ps, because a climb may not
  delay the registers' own branch by more than 3 ps. The read paths gain that lead and the paths
  into the macros lose it, and both keep more than 740 ps.

The 16 scan chains then hold 6,860 flops, 447 or 448 on each ``clk`` chain and 145 on the
``axi_clk`` chain, so the longest chain loads in 4.48 us.

Results of the grade
--------------------

The grade signs off with these figures (run signoff-19, on the layout of run g900-02).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - setup slack at SS, functional mode
     - +32.8 ps (in the divider)
   * - hold slack at FF, functional and scan shift
     - +8.0 ps
   * - crossings with the clock pins 50 ps apart
     - hold +22.8 ps at FF, setup +254.0 ps at SS
   * - accumulate loop at SS and FF
     - +62.4 ps (29 gates, 25 SLVT), +28.7 ps
   * - cells at synthesis, placed and routed
     - 25,991, 32,299
   * - SLVT share
     - 8.7%
   * - hold buffers
     - 3,127 (601 at macro inputs)
   * - utilization
     - 52.8%
   * - power at TT, static drop VDD and VSS
     - 60.38 mW, 1.53%, 1.58% (estimates)

The 3,127 hold buffers are below release 1.2's 3,931 hold and delay cells. The early macro clocks
took 1,500 of them away, and the 50 ps between the clock pins added about 450 at the crossing
endpoints, because the flow repairs them with buffers of 10 to 14 ps where release 1.1 used one
delay cell of 34 ps (run g900-02). The drop is higher than the plan's 1.4%. Its worst points are a
macro clock buffer in a channel and a repair buffer in the south-west corner, both local.

Run-quality flags (release 2.1)
===============================

The chip's capture path stores the peak records without reading the register
port, so a record of release 2.0 cannot tell whether its spectrum came from a
complete, unclipped run. Release 2.1 puts the run's quality flags into the top
byte of every record, which release 2.0 sends as zero, and adds the one flag
that STATUS lacked. It is a change of the 900 MHz grade only. Clocks,
constraints, ports, pins and outline stay those of release 2.0. The 800 MHz grade
stays at release 1.2, because its spare flops are unclocked and on no chain
(section `Spare cells`_), so it cannot take the change in metal.

Function
--------

``pk_tdata[123:120]`` carry CLIPPED, STOPPED, FRAMING and SHORT of the run whose
spectrum the record belongs to, and ``pk_tdata[127:124]`` carry the record
format, 1. Every release before 2.1 sends FORMAT 0 and no flags. Bits 119:0 are
unchanged. STATUS gains bit 9, CLIPPED, which is set when a sample at code 0x000
or 0x3FF is added into the spectrum and clears with bits 3 to 7 (section
`Clipped samples`_). The field table and the edges are in the interface
specification, sections Peak stream and Timing at the register port.

In the RTL ``scu_peak_out`` drives the four flag registers and the constant
format straight onto the top byte, and the FIFO entries keep their 117 bits. No
copy of the flags travels with a record, because they cannot change while the
records of a spectrum leave. The last of them settles two edges into DRAINING,
READOUT follows at least ten edges into it, and in READOUT START is ignored. The
interface specification, section Peak stream, gives the argument edge by edge.
A core reset clears the flags on the edge at which it drops ``pk_tvalid``, so no
record leaves with flags that ignore the reset.

A change in metal
-----------------

Release 2.1 is a metal-only ECO of the 2.0 layout. No cell is added, removed,
moved or resized. The new logic is built from the spare clusters that the grade
placed for this purpose (section `Layout of the grade`_), and only the wiring
changes.

* SHORT, FRAMING and STOPPED are registers of the run controller already. Every
  register of the 2.0 layout is an ``SDFHx1`` with only QN, and the netlist
  holds the true value of STOPPED alone (an inverter in its hold term). SHORT
  and FRAMING take a spare inverter beside their registers, and STOPPED that
  inverter's output.
* CLIPPED takes the spare scan flop of the cluster next to the run controller.
  Its next state (clear with the other STATUS bits, else set by a nonzero clip
  increment, else hold) is built from four gates of the same cluster on the
  inverted forms that the layout has, and a spare inverter gives the true value.
  The flop is on a scan chain and a leaf of ``clk`` already, so only its D input
  changes.
* STATUS bit 9 is a cluster beside the read multiplexer. A spare NAND2 rebuilds
  the STATUS select from the two halves of the word decode, and an OAI21 and an
  inverter add the new term ahead of the inverter that drives the hold buffers
  of ``rdata`` bit 9.
* Bits 127:120 have a ``BUFx2`` port buffer each in 2.0, driven by a tie cell.
  The buffers of bits 123:120 take the flags instead, each through one spare
  ``BUFx2`` in the strip as a repeater, since the wires from the flag registers
  to the east M4 pins are about 230 um long. FORMAT takes a constant 1 on bit
  124 from a spare inverter on the tie cell that bit 120 no longer needs. Bits
  127:125 keep their tie.

The change is routed on M2 to M5 and their vias, and every other net keeps its
wires, so the masks from V5 up stay those of release 2.0. Two nets that gain a
load run on M6 in 2.0 and keep those wires, the new pins joining them by a short
branch. Sign-off's frozen table holds the base layers, ports, pins, pin order,
outline, clock tree and the layers from V5 up against the 2.0 layout. Hold and
setup can only be repaired with spare buffers and inverter pairs, since no cell
can be added. How the ECO is scripted is in ECOs on the released layouts,
section Release 2.1 ECO.

Timing of the change
--------------------

The flag paths to the pins have the peak stream's 550 ps output budget, taken
against the mean clock arrival of the registers, which leaves about 430 ps
after a flag register's clock pin at SS. One ``BUFx2`` in the middle of a 230 um
run needs about 280 ps.

STATUS bit 9 is a crossing from ``clk`` into ``axi_clk`` of one core period,
like the other core-owned bits, timed with 110 ps of setup and 58 ps of hold
uncertainty (section `Clock pin skew`_). The new term joins the read multiplexer
ahead of the three hold buffers already on ``rdata`` bit 9, so it passes through
them, and the spare buffers left in the clusters next to the register port are
kept for it. The CLIPPED flop's next state is a short path from the clip
increment register.

Rebuilds and checks
-------------------

``rtl/`` holds the 2.1 design. The 1.2 and 2.0 layouts have the same RTL, so
their builds read a copy with the change taken out, and both still rebuild bit
for bit from the head. Equivalence holds the ECO's netlist to the 2.1 RTL
synthesized again. The reference model gives every bit of the new format, and
the testbench checks the flags of every record, their clearing at START and at a
core reset, ``pk_tdata`` held while ``pk_tvalid`` waits, and the landing edge of
STATUS.CLIPPED.

Results of the change
---------------------

The ECO uses 17 of the 360 spare cells, in seven clusters, and routes 36 nets again
on M2 to M5 (runs eco21-01 and signoff-22). Sign-off's frozen table shows no
change of cells, fill, pins, outline or clock tree, and none on V5 or any layer
above it, against the 2.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup at SS, hold at FF (ps)
     - +32.8, +8.0
     - +32.7, +8.0
   * - ``pk_tdata[123:120]`` setup at SS (ps)
     - constant
     - +146.5 to +203.7
   * - STATUS bit 9 hold at FF, pins 50 ps apart (ps)
     - constant
     - +43.6
   * - crossings with the pins 50 ps apart, hold at FF and setup at SS (ps)
     - +22.8, +254.0
     - +22.7, +253.9
   * - worst slew of the new nets at SS (ps, limit 320)
     - none
     - 236
   * - power at TT, static drop VDD and VSS
     - 60.38 mW, 1.53%, 1.58%
     - 60.38 mW, 1.53%, 1.58%

The 2.0 figures are from signoff-19. Power and drop rest on typical-only macro
views and are estimates.

Power and area recovery (release 2.2)
=====================================

Release 2.2 is a new base-layer layout of the 900 MHz grade, made from the head's RTL, that draws
less power and holds fewer cells than release 2.1. The function, outline, pins
(``flow/scu/pins_release12.txt``), constraints and margins are those of release 2.1, so a chip
takes its GDS on the same site with no change at the pins or in its clock balance, and the records
keep FORMAT 1. The flow is that of release 2.0 with the settings of ``flow/scu/grade_22.tcl`` read
over the grade's own, and make builds it with the ``g22-*`` targets. The 800 MHz grade stays at
release 1.2.

We started from where release 2.1 draws its power (run power-01). On the workload at TT it draws
32.82 mW without the macro allowance, and 24.22 mW of that is in the macro views. The views charge
about 1.35 pJ on every edge of a macro's clock pin whether the macro is enabled or not, so a
macro's power follows its clock edges, not its accesses. Each bank draws about 2.56 mW behind a
pair gate that is open in 99.75% of core cycles on the workload, and the noise map drew 3.77 mW on
clocks that never stopped. The logic draws 8.60 mW, of which the clock tree takes 2.05 mW, the
clock gates 0.13 mW, the registers 3.45 mW, the 3,127 hold buffers 0.41 mW and the other logic
2.56 mW.

Each recovery was judged at global route by its difference from a baseline, the 2.0 flow on
release 2.1's RTL (run g22-01). Every run takes its activity from the same source, the locked
bench's workload simulated on the run's own global-route netlist (``make grt-power``). The goals
below are judged only on sign-off's figures of a routed layout.

Noise-map clocks
----------------

The noise map's read and write clocks each pass a gate that opens only in the cycles that access
the map (section `Clock gating and scan`_). The map is read only in the readout sweep and written
only by register writes, so on release 2.1 the ``rclk`` edges outside the readout cycles came to
about 2.11 mW and the ``wclk`` edges outside the write cycles to about 1.19 mW (run power-01).
That is what the gates save. The bank clocks stay behind their pair gates, which already stop them
in IDLE. The gates' enable checks are timed after the clock tree and read in sign-off's slack
report.

Clock tree
----------

The tree is built as in release 2.0 (sections `Clock trees`_ and `Layout of the grade`_), with the
changes below.

No macro branch leaves the tree ahead of a pair gate. A bank's clock pin sits about 100 um below
its pair gate, so a branch that gave the banks more lead would have to leave before the gate. It
would then clock both banks in every cycle that the gate stops, about 0.19 mW for each 1% of such
cycles over the eight banks. The banks therefore keep the lead that the climb of release 2.0 gives
them.

The noise map's gates are taken with the macro. A gate whose only load is its macro's clock pin
stays out of the tree build together with the macro. An ``ICGx1`` drove that pin and its wire,
about 25 fF, with 140 ps of slew and about 60 ps more delay than a buffer, so the gate is swapped
for an ``ICGx5``. A ``BUFx4`` ahead of the gate then climbs the branch, as a macro's own clock
buffer does in release 2.0. A buffer of the root's size loaded the AXI branch so much that the
registers' own branch came 3.5 ps later, which is more than a climb may cost.

The write clock hangs on the AXI tree, which has only two levels ahead of the chain of buffers that
balances it against the core tree (section `Clock trees`_). Its lead is therefore taken once that
chain is in, so that its branch can leave the tree inside the chain.

The noise map's gates are the only gates that move, and they move toward the macro, not toward the
root. No enable path is shortened by a branch that its gate now drives.

Spare cells are those of release 2.0 (36 clusters), and each of the four clusters nearest the
register port also gets an ``SDFHx1`` on ``axi_clk``. Nearness is measured from (42.4, 210.1) um,
the mean position of the register port's flops in the 2.0 placement. The tree is built with every
spare flop in it, as in release 2.0. Afterwards a spare flop on a leaf without working registers is
moved to the nearest leaf of working registers on its clock, an ungated leaf within 30 um first,
and at most three to a leaf. Tree buffers left without a load are removed, and
``reports/spare_leaves.rpt`` gives the new leaf and gate of every spare flop that moved. Building
the tree without the spare flops and hanging them on afterwards was tried and moved the mean
arrival of ``clk`` by 9 ps and that of ``axi_clk`` by 19 ps (run g22-02), too far for the chip's
clock balance.

Hold repair
-----------

Hold repair may use the delay cells ``HB1xp67`` to ``HB4xp67``, and no other step may. The
don't-use list bars every fractional drive (``*xp*``) for pin access, and the delay cells fell
under it with them. On a trial layout the router reached their pins in the channels, the strip
and the side columns without a violation, and their worst slew at SS was 233.5 ps against the
limit of 320 ps (run g22-02). A crossing endpoint needs 50 to 70 ps of hold, which two delay cells
give, or one and two buffers, where release 2.0 used five to nine buffers of about 10 ps.

The repairs at global route, on the routed wires and in the ECO on the routed database all aim at
8 ps of hold at FF. That margin covers the 5 ps that sign-off must find, the 1.2 ps by which the
extracted parasitics read the port endpoints worse than the router's estimate at the median (run
g22-01), the 0.9 ps by which sign-off read the worst end below the flow at a margin of 6 ps (run
g22-02), and about 1 ps to spare. None of these repairs pads an end that already meets the margin.
At the settings of release 2.0, global route added 1,032 padding buffers (run g22-01) and the
repair on the routed wires padded 620 ends (run g22-03), which left the port endpoints with more
hold than they need.

The crossings must keep 15 ps of hold at FF with the clock pins 50 ps apart. The constraints time
that case with 58 ps of inter-clock hold uncertainty (section `Clock pin skew`_), so a crossing
repaired to the 8 ps margin keeps only about 8 ps when the pins are 50 ps apart. The stages that
repair hold (clock tree, global route, routing and the ECO) therefore use 67 ps of inter-clock
hold uncertainty on the crossings in both directions, 9 ps more than the constraints. Extraction,
the views and sign-off read the constraints as written.

Logic recovery
--------------

On the routed database the ECO sets SLVT cells back to LVT, which changes no wire. A cell is a
candidate when its paths keep more than 100 ps of setup slack, and the cells are swapped one at a
time. A swap is taken back when the cell's own paths drop under 100 ps or the block's worst setup
slack falls by more than 0.5 ps. The check on the cell's own paths is needed because swaps along
one path add up, and without it the accumulate loop fell under its margin (run g22-03). The
router's own power recovery was tried at global route and resized nothing, because it took every
move back (run g22-02). Cells that repair sized up are not sized down.

Goals of release 2.2
--------------------

Power is taken on the workload at TT without the macro allowance of 27.5625 mW, and the hold and
delay cells are counted by class on the final netlist with sign-off's parasitics at FF. The release
2.1 figures are from its sign-off (run signoff-22) and its breakdown (run power-01).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Goal
     - Release 2.1
   * - block power without the allowance
     - at most 29.8 mW
     - 32.82 mW
   * - each class of the breakdown and each macro view
     - no higher than in 2.1
     - clock tree 2.054, gates 0.131, registers 3.453, hold and delay cells 0.409, other logic
       2.555, each bank 2.556 to 2.558, noise map 3.766 mW
   * - setup at SS, hold at FF
     - at least +30 ps, +5 ps
     - +32.7 ps, +8.0 ps
   * - accumulate loop at SS, FF
     - at least +50 ps, +20 ps
     - +62.4 ps, +28.7 ps
   * - crossing hold at FF, clock pins 50 ps apart
     - at least +15 ps
     - +22.7 ps
   * - mean arrival of ``clk`` at SS, FF
     - within 10 ps of 2.1's
     - 243.8 ps, 149.6 ps
   * - mean arrival of ``axi_clk`` at SS, FF
     - within 10 ps of 2.1's
     - 245.0 ps, 145.4 ps
   * - port-register skew
     - at most 15 ps
     - 11.6 ps
   * - static drop, VDD and VSS
     - at most 1.53% and 1.58%
     - 1.53%, 1.58%
   * - SLVT share
     - at most 32%
     - 8.7%
   * - hold and delay cells at crossings, behind input ports, at macro inputs, others
     - at most 290, 800, 601, 1,001
     - 479, 1,046, 601, 1,001

The spread of the hold-cell count is measured on a second near-identical run (``make g22-near``).
The README and the run records give the measured figures.

From release 2.2 ``rtl/`` holds the 2.2 design, and releases 2.1 and older are built from patched
copies of it. ``make signoff`` signs off releases 1.2 and 2.2, and ``make signoff-21`` rebuilds and
signs off release 2.1 (ECOs on the released layouts, section Releases 2.0 and 2.1 after release
2.2).

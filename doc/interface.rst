===================================
Hessite-SCU interface specification
===================================

``scu`` meets the chip at an ADC port and the input of a raw record bus on the
west, the bus's output and a peak stream on the east, and an AXI4-Lite register
port on the north. Everything but the register port runs on ``clk``. How the
block works inside is in the Hessite-SCU specification.

Ports
=====

Budgets are the port delays that the chip may use, counted from the mean clock
arrival at our port registers. Inputs may change at the clock edge (minimum
delay 0) and settle by the budget. Every port is timed with a
``BUFx2_ASAP7_75t_L`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 10 13 46

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - 1.25 ns period (1.111 ns in the 900 MHz grade)
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - in 450 ps
     - core reset, active low, also the peak stream's ARESETn
   * - ``axi_clk``
     - in
     - 1
     -
     - 2.5 ns period (2.222 ns in the 900 MHz grade)
     - AXI clock, ``clk`` divided by two, rising edges on every second ``clk`` edge
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - in 1,000 ps
     - AXI reset, active low
   * - ``adc_data``
     - in
     - 40
     - ``clk``
     - in 450 ps
     - four samples, lane ``k`` in bits ``10k+9:10k``, lane 0 the earliest bin, offset binary (unsigned)
   * - ``adc_start``
     - in
     - 1
     - ``clk``
     - in 450 ps
     - record strobe, high in the cycle that carries bins 0 to 3 of a new record
   * - ``raw_in``
     - in
     - 256
     - ``clk``
     - in 450 ps
     - raw record bus from the ADC interface
   * - ``raw_out``
     - out
     - 256
     - ``clk``
     - out 450 ps
     - ``raw_in`` two cycles later
   * - ``pk_tdata``
     - out
     - 128
     - ``clk``
     - out 550 ps
     - peak record
   * - ``pk_tvalid``
     - out
     - 1
     - ``clk``
     - out 550 ps
     - record valid
   * - ``pk_tlast``
     - out
     - 1
     - ``clk``
     - out 550 ps
     - last record of a spectrum
   * - ``pk_tready``
     - in
     - 1
     - ``clk``
     - in 550 ps
     - receiver ready
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - in 1,000 ps
     - write address, byte address, bits 1:0 ignored
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - in 1,000 ps
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - out 1,000 ps
     - write address ready
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - in 1,000 ps
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - in 1,000 ps
     - byte strobes, honoured by every writable register and the noise map
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - in 1,000 ps
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - out 1,000 ps
     - write data ready
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - out 1,000 ps
     - write response, 00 OKAY, 10 SLVERR
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - out 1,000 ps
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - in 1,000 ps
     - write response ready
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - in 1,000 ps
     - read address, byte address, bits 1:0 ignored
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - in 1,000 ps
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - out 1,000 ps
     - read address ready
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - out 1,000 ps
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - out 1,000 ps
     - read response, 00 OKAY, 10 SLVERR
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - out 1,000 ps
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - in 1,000 ps
     - read data ready
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - in 450 ps
     - scan shift enable, low in functional mode, high in scan shift
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - in 450 ps, shift 2,500 ps
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - out 450 ps, shift 2,500 ps
     - scan chain outputs

There are no AWPROT, ARPROT, TKEEP or TSTRB signals and no other ports.

Resets at the ports
===================

A reset port is sampled on its own clock. The edge at which it is first sampled
low is still an ordinary edge. From the next edge on, the domain is in reset,
until and including the first edge at which the port is sampled high again.
Each reset must be held low for at least two cycles of its clock. A one-cycle
core reset while a record is offered would drop ``pk_tvalid`` at an edge where
``rst_n`` is already high again, which breaks the stream rule for a receiver
that shares ``rst_n``.

No port accepts a transfer while the logic behind it is in reset:

* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while the AXI
  domain is in reset, and so are ``s_axi_bvalid`` and ``s_axi_rvalid``.
* While the core is in reset, accesses to the core-owned registers (CONTROL,
  STATUS and the six counters) are held off with their ready low. The hold lasts
  one core edge longer than the reset, so that the AXI side sees even a
  one-cycle core reset (section `Timing at the register port`_).
* ``pk_tvalid`` is low while the core is in reset.
* The ADC port is ignored while the core is in reset.

The internal effects of each reset are listed in the specification, section
Clocks and resets. The raw bus has no reset and is not affected by either.

ADC port
========

Each ``clk`` cycle carries four consecutive bins, lane 0 first. A cycle with
``adc_start`` high carries bins 0 to 3 of a new record, and each following cycle
the next four bins, until the next strobe. Samples are unsigned codes from 0 to
1,023, and a summed sample at either end code counts in ADC_CLIPS and sets
STATUS.CLIPPED. The port is ignored while no run is summing, and strobes that
the run does not take (section `Counters`_) count in IGNORED_RECORDS. The
rules for record length, framing and truncation are in the specification,
section Framing and parity alignment.

Raw record bus
==============

``raw_out`` equals ``raw_in`` of two ``clk`` cycles earlier. The bus has no reset,
so ``raw_out`` is unknown for the first two cycles after power-up.

Peak stream
===========

The peak stream is an AXI4-Stream master on ``clk``. A record transfers at an
edge where ``pk_tvalid`` and ``pk_tready`` are both high. Once ``pk_tvalid`` is
high, it stays high with ``pk_tdata`` and ``pk_tlast`` unchanged until the
transfer, except when a core reset withdraws it. ``pk_tready`` may follow any
pattern. The records of a spectrum leave in bin order, and ``pk_tlast`` is high
with the last of them. A spectrum without peaks sends nothing and sets
STATUS.NO_PEAKS. PEAKS_SENT counts the transfers of the run.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - ``pk_tdata`` bits
     - Field
     - Contents
   * - 23:0
     - centroid
     - unsigned, 8 fraction bits, below 2^22
   * - 39:24
     - width
     - bins in the peak, 4 to 16,384
   * - 87:40
     - area
     - sum of the smoothed values, 46 bits used
   * - 119:88
     - height
     - largest smoothed value
   * - 120
     - SHORT
     - STATUS.SHORT of the run whose spectrum the record belongs to
   * - 121
     - FRAMING
     - STATUS.FRAMING of that run
   * - 122
     - STOPPED
     - STATUS.STOPPED of that run
   * - 123
     - CLIPPED
     - STATUS.CLIPPED of that run
   * - 127:124
     - FORMAT
     - record format, 1

The fields are computed as the specification gives in section Arithmetic. With
``pk_tready`` held high, a spectrum streams at four bins per cycle.

Bits 127:120 carry the run's quality flags from release 2.1 on, so that a
receiver that stores the records without reading the register port can still
tell whether a spectrum came from a complete, unclipped run. Releases 1.0 to
2.0, and the 800 MHz grade, which stays at release 1.2, send the whole top byte
as zero, which is FORMAT 0. Bits 119:0 are the same in both formats. A receiver
therefore reads FORMAT first. With FORMAT 1 the flags of bits 123:120 apply to
the record. With FORMAT 0 the record carries no flags, and the receiver must
read STATUS over the register port to learn SHORT, FRAMING and STOPPED. STATUS
has no CLIPPED bit before release 2.1 (bit 9 reads 0 there), so the only sign of
clipping in those releases is a nonzero ADC_CLIPS, from release 1.2 on.

For example, a record of release 2.1 whose top byte is 0x18 belongs to a run
with at least one clipped sample and no short record, framing error or STOP. A
clean run gives 0x10 in every record.

The four flags come straight from the STATUS flag registers, and they stay
constant through READOUT, the only state in which records leave. Take ``D`` as
the core edge that enters DRAINING. SHORT and FRAMING are set two edges after
the strobe that causes them is sampled, and SUMMING cannot end sooner than that,
so they change at ``D`` at the latest. STOPPED is set only in SUMMING. CLIPPED
is set four or five edges after the ADC port takes its sample (section `Timing
at the register port`_), and the last summed cycle of a run is taken at ``D-3``
at the latest, so CLIPPED can still change at ``D+2``. READOUT starts at
``D+10`` at the earliest, after the drain countdown and the lock handshake.
Within READOUT only START and a core reset act on the flags. START is ignored
there, and a core reset clears them on the same edge at which it drops
``pk_tvalid``. Every record of a spectrum therefore carries the same flags, and
``pk_tdata`` stays unchanged while ``pk_tvalid`` waits for ``pk_tready``. While
no record is on offer, bits 123:120 follow the STATUS flags as they change, so a
receiver takes them only at a transfer. A spectrum without peaks sends no record
and so no flags.

``rst_n`` is the stream's ARESETn. A core reset drops ``pk_tvalid`` one edge
after ``rst_n`` is first sampled low, possibly before the handshake of the
record on offer and without ``pk_tlast``. The receiver must be reset by the same
``rst_n`` and must ignore ``pk_tvalid`` at every edge where ``rst_n`` is low.
Records not yet transferred at a core reset are lost. The next record leaves
only in the next readout.

Register port
=============

The register port is an AXI4-Lite slave on ``axi_clk`` with 32-bit data and a
4 KiB window. Writes and reads are handled independently of each other, one of
each at a time.

* Write. The slave raises ``s_axi_awready`` and ``s_axi_wready`` together, for
  one cycle, in the cycle after it has seen both ``s_axi_awvalid`` and
  ``s_axi_wvalid`` high. ``s_axi_bvalid`` rises in the cycle after that handshake
  and stays high until ``s_axi_bready``. The next write is accepted only after
  the B handshake.
* Read. The slave raises ``s_axi_arready`` for one cycle in the cycle after it
  has seen ``s_axi_arvalid``. ``s_axi_rvalid`` rises in the cycle after that
  handshake, with the data and response, and stays high with them unchanged until
  ``s_axi_rready``. The next read is accepted only after the R handshake.
* Byte strobes. A write changes only the bytes whose strobe is set. A range check
  applies to the 32-bit value that the register would hold after the write.
  START and STOP are in byte 0, so a CONTROL write without ``s_axi_wstrb[0]``
  sends no command. A write to a writable register with no strobe set answers
  OKAY and changes nothing, except a noise-map write in the lock.
* Responses. Writes and reads outside the cases listed in the register map
  answer SLVERR and change nothing, and a read that answers SLVERR returns 0.
* Effect. A write takes effect at its handshake (a register is updated, a
  command is sent, or a noise-map write is issued). A read returns the values
  sampled at the edge that raises ``s_axi_arready``, one cycle before its
  handshake. Core registers are sampled directly, timed as one core period.

Back to back, the slave takes a write every three AXI cycles, and a read as
well. A run uses the RECORD_COUNT, LENGTH and OFFSET that stand when its START
write completes.

Timing at the register port
---------------------------

Core edges are counted from the edge named in the first column. A read sees a
change when its ``s_axi_arready`` edge comes after the edge that makes it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Cause
     - Change
     - Core edge of the change
   * - write handshake at edge ``w``
     - RECORD_COUNT, LENGTH, OFFSET, noise-map write issued
     - ``w``
   * - START, write handshake at edge ``w``
     - SUMMING, run parameters latched, counters and STATUS bits 3 to 7 and 9
       cleared, strobes sampled from this edge on taken for the run
     - ``w+2``, the next AXI edge, where the B handshake can first complete
   * - STOP, write handshake at edge ``w``
     - STOPPED, strobes sampled from this edge on start no record
     - ``w+2``
   * - the same, with no record open (a record whose ending cycle, cycle
       ``2 x LENGTH`` or a strobe, is sampled at ``w+2`` is still open, and
       SUMMING ends at ``w+4``)
     - end of SUMMING
     - ``w+3``
   * - ADC cycle sampled at edge ``t`` (a strobe, or cycle ``2 x LENGTH`` of a
       truncated record)
     - RECORDS_SUMMED, FRAMING_ERRORS, IGNORED_RECORDS, TRUNCATED_RECORDS,
       STATUS.FRAMING, STATUS.SHORT, end of SUMMING
     - ``t+2``
   * - summed ADC cycle sampled at edge ``t``
     - ADC_CLIPS, by the number of its samples at 0x000 or 0x3FF
     - ``t+4``, or ``t+5`` for a record on the extra parity register
   * - the same, with at least one sample at 0x000 or 0x3FF
     - STATUS.CLIPPED set
     - ``t+4``, or ``t+5`` for a record on the extra parity register
   * - transfer on the peak stream at edge ``t``
     - PEAKS_SENT
     - ``t+1``, at least one edge before DONE
   * - last transfer of a readout at edge ``t``
     - DONE set and NO_PEAKS written, STATE IDLE, MAP_LOCKED clear
     - ``t+2``. In a readout with no record, 4,124 + S or 4,125 + S edges
       after READOUT is entered (S as in the specification, section Pipeline,
       1 for three and five taps, 2 for seven and nine)
   * - ``rst_n`` first sampled high again at edge ``t``
     - accesses to core-owned registers taken again
     - ``t+2``
   * - the same
     - STATUS from CLEARING to IDLE, after the clear sweep
     - ``t+4105``

The lock and the steps from DRAINING to READOUT are timed in the specification,
section Noise map and its lock.

ADC_CLIPS trails RECORDS_SUMMED because it counts the samples in the lane
stream that feeds the banks. A record goes through the extra parity register
when its strobe is sampled an even number of edges after the end of the last
core reset, the edge at which ``rst_n`` was first sampled high again. (The
specification, section Framing and parity alignment, counts from the edge after
this one, so its even edges are the odd ones here.) Take that edge as 0 and a
strobe cycle with 0x3FF in one lane. Sampled at edge 20,001, the record counts
in RECORDS_SUMMED at 20,003 and the sample in ADC_CLIPS at 20,005. Sampled at edge 20,000, they count at 20,002
and 20,005. The last samples of a run count at most two edges after SUMMING
ends, so ADC_CLIPS is final before READOUT.

STATUS.CLIPPED is loaded from the same registered clip count as ADC_CLIPS and on
the same edge. The input register takes the cycle at ``t``, the record stage at
``t+1``, the lane stream at ``t+2`` (``t+3`` through the extra register) and the
clip count of its four lanes one edge later, so the flag register loads at
``t+4`` (``t+5``). A read whose ``s_axi_arready`` edge is that edge still returns
the old value, and the first read that returns the flag set is the one whose
``s_axi_arready`` edge is the next AXI edge, ``t+5`` or ``t+6`` (``t+6`` or
``t+7``). Once a read has returned a nonzero ADC_CLIPS, every later read of
STATUS in the same run returns CLIPPED as 1. In the example above the flag is
set at 20,005 for either strobe, and a read at 20,006 or 20,007, whichever is an
AXI edge, is the first to show it.

ADC_CLIPS cannot change in IDLE, where START acts. A read whose
``s_axi_arready`` edge is the START's write handshake (``w``) or its core edge
(``w+2``) therefore returns the final count of the previous run, and a read at
``w+4`` returns 0, because a sample of the new run counts at ``w+6`` at the
earliest. After a core reset, the first access that is taken again (``t+2`` in
the table) reads 0. An AXI reset leaves ADC_CLIPS and the other counters alone,
so a read in the first cycle after it returns the count of the run in progress.
STATUS.CLIPPED follows the same edges at START and at both resets.

Register map
============

Addresses are byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CONTROL
     - W, reads 0
     - 0
     - bit 0 START, bit 1 STOP (see below), other bits ignored. Core-owned.
   * - 0x004
     - STATUS
     - R
     - 0x1, then 0x0
     - run state and flags (see below). Core-owned.
   * - 0x008
     - RECORD_COUNT
     - RW
     - 1
     - bits 29:0, records per run, 1 to 2^29 (0x2000_0000)
   * - 0x00C
     - LENGTH
     - RW
     - 2048
     - bits 11:0, length of every record in 8-bin units, 1 to 2,048
   * - 0x010
     - OFFSET
     - RW
     - 512
     - bits 9:0, ADC mid-scale code, subtracted once per summed record
   * - 0x014
     - RECORDS_SUMMED
     - R
     - 0
     - bits 29:0, records accepted for summing in this run. Core-owned.
   * - 0x018
     - FRAMING_ERRORS
     - R
     - 0
     - strobes within ``2 x LENGTH`` cycles of the last accepted strobe while
       the run takes records, wrapping. Core-owned.
   * - 0x01C
     - IGNORED_RECORDS
     - R
     - 0
     - strobes that the run does not take (section `Counters`_), wrapping.
       Core-owned.
   * - 0x020
     - TRUNCATED_RECORDS
     - R
     - 0
     - summed records that ended by length, wrapping. Core-owned.
   * - 0x024
     - PEAKS_SENT
     - R
     - 0
     - records transferred on the peak stream in this run, wrapping. Core-owned.
   * - 0x028
     - SMOOTH_TAPS
     - R
     - parameter
     - bits 3:0, the ``SMOOTH_TAPS`` parameter (3, 5, 7 or 9)
   * - 0x02C
     - ADC_CLIPS
     - R
     - 0
     - samples at code 0x000 or 0x3FF added into the spectrum in this run,
       wrapping. Core-owned.
   * - 0x800 + 8e
     - MAP_BASELINE[e]
     - W
     - unknown
     - baseline of segment ``e`` (0 to 127), 32 bits
   * - 0x804 + 8e
     - MAP_THRESHOLD[e]
     - W
     - unknown
     - threshold of segment ``e``, 32 bits

Bits outside the listed fields read 0, and OFFSET ignores written bits above bit
9. CONTROL reads 0 with OKAY. The counters clear at START and at a core reset.
The 32-bit counters wrap, and RECORDS_SUMMED cannot pass 2^29. STATUS reads 0x1
(CLEARING) when a core reset ends and 0x0 once the clear sweep is done.

These accesses answer SLVERR. All others answer OKAY.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Access
     - Effect
   * - write to RECORD_COUNT or LENGTH whose resulting 32-bit value lies outside
       the field's range
     - register unchanged
   * - write to STATUS, a counter or SMOOTH_TAPS
     - none
   * - write or read at 0x030 to 0x7FC or 0xC00 to 0xFFC
     - none, read data 0
   * - read at 0x800 to 0xBFC (noise-map window)
     - read data 0
   * - noise-map write, with or without byte strobes, whose handshake falls on
       an AXI edge that sees ``map_lock``
     - write dropped

CONTROL
-------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Bit
     - Name
     - Effect of writing 1
   * - 0
     - START
     - in IDLE, starts a run. Ignored in other states.
   * - 1
     - STOP
     - in SUMMING, ends summing after the current record, or at once if no
       record is open. Ignored in other states.

A CONTROL write always answers OKAY, including when its command is ignored. A
write with both bits set is judged against the state before either takes effect,
so at most one of them acts.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Name
     - Meaning
   * - 2:0
     - STATE
     - 0 IDLE, 1 CLEARING, 2 SUMMING, 3 DRAINING, 4 READOUT
   * - 3
     - SHORT
     - a summed record of this run ended before ``8 x LENGTH`` bins, so the
       bins that it did not reach read low by OFFSET
   * - 4
     - DONE
     - a readout has finished since the last START
   * - 5
     - NO_PEAKS
     - the last readout sent no record
   * - 6
     - FRAMING
     - a framing error occurred in this run
   * - 7
     - STOPPED
     - the run was ended by STOP
   * - 8
     - MAP_LOCKED
     - the noise map refuses writes (``map_lock``)
   * - 9
     - CLIPPED
     - at least one sample at code 0x000 or 0x3FF was added into the spectrum
       in this run, counted over exactly the samples that ADC_CLIPS counts.
       It is sticky, so a wrap of ADC_CLIPS cannot hide it. From release 2.1,
       and reads 0 in earlier releases.

Bits 3 to 7 and bit 9 clear at START and at a core reset. An AXI reset leaves
them alone, as it leaves every core-owned register.

Counters
--------

RECORDS_SUMMED counts each record when its strobe is accepted. IGNORED_RECORDS
counts the strobes that the run does not take while the core is out of reset.
These are strobes in IDLE, CLEARING, DRAINING and READOUT, and strobes in
SUMMING after the last record of the run has been accepted or STOP has been
seen. A strobe in the cycle in which ``rst_n`` is first sampled high again still
meets the reset and is not counted. IGNORED_RECORDS counts between runs too and
clears at the next START. A count due on START's own edge (``w+2``) is cleared
with it. The strobe of a dropped record counts in FRAMING_ERRORS only.
FRAMING_ERRORS and TRUNCATED_RECORDS follow the rules of the specification,
section Framing and parity alignment.

ADC_CLIPS counts the samples at code 0x000 or 0x3FF, the two ends of the
offset-binary range, among exactly the samples that are added into the
spectrum. These are the samples of the records that RECORDS_SUMMED counts, from
the strobe cycle to the last cycle that the record sums, up to four a cycle.
Samples outside a summed record, past ``8 x LENGTH`` bins, of a dropped record
or while no run is summing are not counted. For example, with LENGTH = 1 a
record whose strobe cycle carries 0x3FF, 0x200, 0x200 and 0x000 in lanes 0 to 3
and whose second cycle carries 0x3FF in lane 2 adds 3, and 0x3FF in every lane
of the cycle after it, which is beyond the record, adds nothing. A sample whose
true value lies on an end code counts as well, since the block cannot tell it
from a clipped one.

Each counter is 32 bits wide except RECORDS_SUMMED. When each count changes is
given in section `Timing at the register port`_.

Noise map window
================

Entry ``e`` of the noise map is written at 0x800 + 8e (baseline, entry bits
31:0) and 0x804 + 8e (threshold, entry bits 63:32). The window is write-only.
Byte strobes select the bytes of that half of the entry that are written, and
the other half keeps its value, so either word can be rewritten alone and in
either order. Writes land in order, so the last write to a word holds, unless
the lock refuses it.
The lock and its timing are described in the specification, section Noise map
and its lock. Software must write all 128 entries after power-up, before the first
readout. Neither reset changes the map.

When requests meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A bank read against a pending write to the same bank and address
     - The read forwards the pending sum, so every sum is exact, whatever the
       record lengths.
   * - A noise-map write against the start of a readout
     - The write either lands before the first map read of the sweep and holds
       for the whole readout, or answers SLVERR and is dropped. Once one map write
       has answered SLVERR, every later one does until the readout ends. Which
       write near the lock is the first refused is free.
   * - A strobe within ``2 x LENGTH`` cycles of the last accepted strobe
     - Framing error. It ends the open record, if any, which is then short and
       sets STATUS.SHORT. After an even number of cycles it starts the next
       record. After an odd number its record is dropped, also when an earlier
       framing error has already ended the open record.
   * - A strobe that ends the last record of a run early
     - The strobe is ignored and is not a framing error, but the record is short
       and sets STATUS.SHORT.
   * - A strobe at the end of a record
     - A strobe ``2 x LENGTH`` cycles after the open record's strobe ends it and
       starts the next without a framing error. Without it, the record ends by
       length in that cycle and counts as truncated, and a later strobe finds no
       record open and starts a record at either parity.
   * - START during CLEARING, SUMMING, DRAINING or READOUT
     - Ignored, with OKAY.
   * - START while the stream holds back the last records of a readout
     - Ignored, with OKAY. The core stays in READOUT until the last record has
       been transferred and only then sets DONE, so the next run cannot read
       over bins that the stalled sweep still holds.
   * - A 32-bit write to one word of a noise-map entry
     - Only the strobed bytes of that word change. The other word keeps its
       value, whatever the order and time of the two writes.
   * - START or STOP during a core reset
     - The write is held off until the core reset ends. The state is then
       CLEARING, so the command is ignored.
   * - START or STOP written just before a core reset
     - The write completes with OKAY. Whether or not the command acted before the
       reset, the reset ends any run, and the block goes through CLEARING to IDLE
       with no run.
   * - START or STOP against an AXI reset
     - A command whose write completed its handshake before the AXI reset took
       effect reaches the core. An AXI reset never creates or repeats one.
   * - STOP in a gap between records
     - Summing ends at once and the run goes to readout.
   * - STOP against a strobe
     - A strobe sampled at or after the STOP's core edge (the next AXI edge after
       the write handshake) starts no record. One sampled earlier is judged as if
       no STOP had been written.
   * - STOP against the last counted record
     - STOPPED is set if the STOP's core edge comes no later than the end of
       SUMMING, two edges after the cycle that ends the last record is sampled.
       The run ends after the same record either way.
   * - A write and a read at the same time
     - Both proceed independently. A read of the register being written returns
       the new value if its ``s_axi_arready`` edge comes after the write
       handshake, and the old value otherwise.
   * - A core reset during an AXI access to a core-owned register
     - An access not yet taken is held off until the core reset ends. One already
       taken completes, and a read returns the value from before the reset.
   * - A core reset during a noise-map write
     - The write is not held off. It lands, unless its handshake still sees the
       lock of a readout that the reset is ending, and then answers SLVERR.
   * - An AXI reset during an access
     - The access gets no response. A write that completed its handshake before
       the reset took effect has taken effect, and the AXI registers then return
       to their reset values.
   * - An AXI reset during a run
     - The run continues with its latched parameters and the stream goes on. A
       core waiting for ``map_lock_ack`` waits until the AXI side is out of reset
       and acknowledges. The registers return to their reset values for the next
       run.
   * - A core reset during a run or a readout
     - The run ends, records not yet transferred are lost, and the block clears
       the spectrum and goes to IDLE. The AXI registers keep their values.

Scan ports
==========

``scan_en`` must be held low in functional mode. In scan shift it is high and
both clock ports carry the 100 MHz scan clock. Each ``scan_in`` and ``scan_out``
bit is one chain of flops on a single clock. The chains invert, so a chain of odd
length delivers its input inverted. The scan ports have delays in both modes, so
that no path through them is left unconstrained. In functional mode they take
the budget of the core inputs, and in scan shift a quarter of the 10 ns shift
period on each side. In the RTL ``scan_in`` is unread and ``scan_out`` is tied to 0, and
the chains exist from scan insertion on.

==========================
Hessite-SCU model checking
==========================

Two parts of the block are protocols that must hold in every interleaving, not
only in the ones a testbench happens to produce. The first is the exchange of
commands and of the noise-map lock between the AXI and core clock domains. The
second is the bank pipeline, which reads a bin, adds to it and writes it back
three cycles later, while the next read of the same bank may already be under
way. We check both with small explicit-state models written in Murphi, one rule
firing per ``clk`` edge, and follow the RTL register by register where it
matters. The models are in ``model/murphi`` and ``make model`` checks them with
rumur. They are not part of CI.

Results
=======

Both models are compiled with ``-O2 -mcx16`` and run on four threads. The make
target fails a model that needs more than five minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 14 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``cmd_lock.m``
     - 6,404
     - 213,296
     - under 1 s
     - no error
   * - ``bank_pipe.m``
     - 3,506,729
     - 24,304,292
     - 110 s
     - no error

The bank pipeline model follows the RTL's framing equations. Since the fix that
keeps a record open past STOP, its record window stays open as the RTL's does,
and it reaches 3.5 million states where it reached 3.9 million before.

To see that the properties bite, we also ran each model with one design
decision reversed. Every such variant fails, and the list under Findings says
how.

Commands and noise-map lock
===========================

``cmd_lock.m`` has the AXI slave's write channel as in ``scu_axi_regs``, an AXI
master, and the core reduced to its run states. Every second ``clk`` edge is an
``axi_clk`` edge. On every edge the model chooses freely:

* the level of each reset port, so resets of any length start at any edge and
  either domain may be reset alone,
* the master's next write (a noise-map write, START or STOP) and its ``bready``,
* whether the core's current piece of work (the clear sweep, summing, the last
  bank write, the readout) ends now.

The slave captures a write once both valids are seen, raises the readies for
one cycle and carries the write out on the handshake. It refuses a map write
when it sees ``map_lock`` on that edge, and the same sample becomes
``map_lock_ack``. A refused write answers SLVERR, an accepted one lands in the
register file on the next ``axi_clk`` edge. Writes to core-owned registers are
not captured while ``core_in_reset`` is high. Commands are one-cycle pulses. The
core passes each through a register and an edge detector, both reset to "seen
high", and raises the lock only after the previous acknowledge has dropped, as
``scu_run_ctrl`` does. The core reads the map on the very edge at which it first
sees the acknowledge, which is earlier than the RTL does, so the check is on the
safe side.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Checked as
   * - map data and order
     - No map write lands on or after the edge of the first map read of a
       readout. Once a map write has been refused, no later one is accepted
       until the lock drops.
   * - no command from a reset
     - The core never sees a START or STOP edge that no write produced, and
       never one whose pulse overlapped a core reset.
   * - no command lost
     - A pulse that no core reset overlapped is seen by the core exactly once.
   * - one response per write
     - The master never sees a response without a write of its own. While it
       waits with ``bready`` high and the slave is out of reset, the response is
       there. A write is handshaken within one cycle of being seen, unless it is
       held off by a core reset or cut by an AXI reset.
   * - no deadlock
     - Out of AXI reset, the core waits at most two edges for
       ``map_lock_ack`` to rise and at most two for it to fall.
   * - lock level
     - The core is in READOUT only with ``map_lock`` high.

The model leaves out the read channel, register contents and range checks, the
data of map writes (only when a write lands matters) and unknown values at
power-up. It starts with both resets asserted.

Bank pipeline
=============

``bank_pipe.m`` follows ``scu_adc_in``, ``scu_run_ctrl`` and ``scu_bank_pair``
for one lane, which is one bank pair: group A is bank 0 and group B is bank 1.
The pairs are identical and work in lockstep, so one pair shows every
collision. We keep the pipeline as in the RTL: the request registers, the pin
registers, the macro edge ``r``, ``rd_q`` at ``r+1``, ``sum_q`` at ``r+2`` and
the write at ``r+3``, the forwarding compare against the bank's read two edges
earlier, the parity alignment register, the drain counter, the sweep with its
enable and the readout tags. Each bank has two words and ``LENGTH`` is two
units, so records are 8 or 16 bins long and both the forwarding case and its
false match (R7) occur. On every edge the model chooses freely:

* the strobe, so records come back to back, after gaps of either parity or with
  framing errors,
* each sample, 0 or 1,
* STOP, and whether an accepted record is the last of the count,
* when the lock is acknowledged,
* ``ro_room`` on every group A read edge, so the readout stalls at any step,
* a core reset, on any edge.

Sums are kept modulo 2 together with the expected value of each bin. With free
samples this is enough to show a lost, doubled or misplaced add. The sweep has
four steps and a segment is two steps, where the block has 4,096 steps and 32
steps to a segment. Each noise-map entry holds its own number, so a step that
is paired with another segment's entry shows. Memory and macro outputs that are
unknown (before the first clear, or after an edge with the enable low) are
undefined variables, and every use of one fails. The consumer of the readout,
the first stage of the readout pipeline, takes a step on every edge where
``ro_en`` is high, and ``ro_busy`` is taken as low.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Checked as
   * - sums
     - Every step of the readout delivers the expected sum of its bin.
   * - steps
     - The readout takes steps 0, 1, 2, 3 in order, each exactly once, and ends
       only after the last. It never takes an unknown sum or noise-map entry, or
       the entry of another segment.
   * - schedule
     - A bank never reads and writes on one edge. Group A reads only on even
       edges and writes only on odd ones, group B the reverse. Summing and
       sweep requests never meet.
   * - drain
     - When the lock is raised, no record cycle, request or bank write is in
       flight.
   * - clear
     - After each clear sweep and each readout every word is a known zero and
       nothing is in flight, so the spectrum is clear at START.
   * - adder
     - The lane adder never takes an unknown read word or sum.

The model leaves out the other three pairs, records longer than 16 bins, the
full sweep length, the values of the sums beyond their low bit, the readout
pipeline after its first stage and the command and lock exchange, which has its
own model.

Findings
========

With ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` taken
straight from their flops, as first planned, ``cmd_lock.m`` fails with "write
response without a write". In its trace a write is handshaken while ``bready``
is low, ``axi_rst_n`` is low for one ``axi_clk`` cycle and the master, out of
reset again, raises ``bready``. The slave's flops are reset only on the edge
after the one that first samples the port low, so ``bvalid`` is still high then
and the master takes a response for a write that the reset had cut. We now AND
each of these outputs with the registered AXI reset, so they are low from the
first edge that samples ``axi_rst_n`` low. This also meets the AXI rule that a
slave drives its valids low during reset, which the testbench monitor checks.

The variants below each reverse one decision. They fail as listed, so the
decision is needed and the property catches its loss.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Variant
     - Result
   * - slave outputs taken straight from the flops
     - "write response without a write" (above)
   * - map writes refused by the ``map_lock`` sample on the edge that raises the
       readies, one edge before the handshake
     - A write captured just before the lock is seen is accepted and lands
       after the first map read of the sweep ("map write lands after the sweep
       has read the map").
   * - edge detector reset to "seen low"
     - A START whose pulse is still high when a core reset ends is taken as a new
       command after the reset.
   * - lock raised without waiting for the acknowledge to drop
     - No error. START, summing and the drain always take longer than the
       acknowledge needs to fall, so the wait in ``scu_run_ctrl`` is a margin.
   * - no forwarding
     - Back-to-back 8-bin records lose adds ("readout sum wrong").
   * - forwarding on the bank alone, without the address compare
     - 16-bin records add bin 8's sum into bin 0, as in R7.
   * - alignment register loaded with the wrong parity
     - A record after a gap reads on its group's write edge.
   * - ``ro_en`` allowed to change on any edge
     - After a one-cycle stall the readout takes an unknown sum, as in R1.
   * - sweep reads issued on the current enable instead of the next one
     - A step is lost at the start of a stall.
   * - baseline register loaded on group B edges
     - The readout takes an unknown noise-map entry.
   * - drain counter of 4 instead of 7
     - The lock is raised with the last bank write still in flight. A counter of
       6 still passes, so 7 leaves one cycle.

Decisions
=========

The models made us fix the following, and the interface and the specification
state them.

* A map write is refused, and the lock acknowledged, by one and the same
  sample of ``map_lock`` on the handshake edge. Because an accepted write lands
  on the next ``axi_clk`` edge, every accepted write has landed when the
  acknowledge rises. If the write port ever gains a register stage, the
  acknowledge must wait for it too.
* The AXI handshake outputs are forced low while the registered AXI reset is
  high.
* A command whose pulse overlaps a core reset edge is dropped, even though its
  write answered OKAY. The hold-off of core-owned registers is decided when the
  readies are raised, so an access captured in the last cycle before the slave
  sees ``core_in_reset`` still completes.
* A write that was handshaken before an AXI reset cut its response has taken
  effect. Its command reaches the core and its map write lands.

Tests
=====

Each failure above is covered by a testbench run. The slave output finding is
covered by the AXI resets in ``axi_reset`` that fall while a write waits with
``bready`` low. After each one the testbench raises ``bready`` and fails the run
if a response appears, and its monitor fails any ready or valid that is high in
reset. The map variant is covered by ``maprace``, with writes in every cycle
around the lock. The edge detector, where a short core reset follows a START,
is covered by the core resets in ``core_reset`` that overlap a START. The forwarding and alignment variants
are covered by ``forward2000`` and ``mixed``, the stall variants by ``stalls``,
and the drain by every run, since each run's last record goes straight into the
drain.

forward-01: 2,000 back-to-back 8-bin records, forwarding counted on every bank
==============================================================================

The requirements ask for a testbench run of 2,000 back-to-back eight-bin records that forwards on
every bank and stays bit-exact. The ``forward2000`` run of the testbench checks every output
against the reference model, but a pass alone does not show that each bank forwarded. The probe
bench (``tb/scu_probe_tb.sv``, section Probes of the tests' notes) runs the same case with probes
bound into the eight bank macros and the four pair clock gates. A read counts as forwarded when the
same bank writes the same address on the next edge, because that write is still pending and the
add must take ``sum_q`` instead of the macro's word. The probes sit at the macro pins rather than
on the select registers because sign-off's mutant check runs them on a flattened netlist in which
only macros and clock gates remain; in the RTL both counts are the same.

Each bank must forward exactly 1,999 of the 4,048 reads of the first run: the 2,000 records read
address 0 of every bank two edges apart, so every read but the first forwards, and the readout adds
2,048 reads that never do. The second run (32 records of 16,384 bins) and the third (records of
2^k + 1 units for k = 0 to 10, then one of 8 bins) must forward none. Every write must also lie 0 to
1,023 above the word last written to its address. ``make bench-probes`` at commit ``c150638``::

    probe: run 1 bank 0 forwarded 1999 of 4048 reads
    probe: run 1 bank 1 forwarded 1999 of 4048 reads
    probe: run 1 bank 2 forwarded 1999 of 4048 reads
    probe: run 1 bank 3 forwarded 1999 of 4048 reads
    probe: run 1 bank 4 forwarded 1999 of 4048 reads
    probe: run 1 bank 5 forwarded 1999 of 4048 reads
    probe: run 1 bank 6 forwarded 1999 of 4048 reads
    probe: run 1 bank 7 forwarded 1999 of 4048 reads
    probe: run 2 bank 0 forwarded 0 of 67584 reads
    ...
    probe: run 3 bank 7 forwarded 0 of 4107 reads
    BENCH PASS

The spectrum, the peak records, the counters and STATUS all matched the model in the same run.
The run also passes in Verilator, as sign-off builds it, and sign-off's coverage and mutant checks
run it as a second bench.

Seen to fail
------------

Each probe was run once on a scratch copy with a fault planted by hand:

.. list-table::
   :header-rows: 1

   * - Fault
     - Testbench alone
     - With the probes
   * - bank 5 never forwards (the deliberate fault that sign-off plants)
     - fails at cycle 12,313
     - ``bank 5 address 0: write of 616 follows 623, not one sample above it`` at cycle 4,186
   * - a 2-cycle gap between two records of the first run
     - passes
     - ``forwarded 1998 of 4048 reads, expected 1999``
   * - ``forward2000`` cut after its first run
     - passes
     - ``1 of 2 runs were judged``, BENCH FAIL
   * - a pair clock gate held open (the ``bank_clock_on`` mutant)
     - all 12 runs pass
     - ``pair 0 clock ran while the core was IDLE``

These were run before the third run joined the case, when two runs were expected.

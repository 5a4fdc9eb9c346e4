signoff-10: the route-06 layout from a clean checkout, figures recorded
=======================================================================

A fresh clone of commit ``c314c54`` next to the locked limits, with an empty build folder and an
empty HOME, ran the flow to GDS and the views, every own check of ``make signoff`` and then
``signoff run signoff/scu.toml --record``, so that runs/signoff.csv holds the figures of the new
layout (signoff-09 had failed only on the old ones). The rebuilt ``final.def`` has the checksum
of route-06 (``dde20e29...``), and the ECO stage found nothing to repair. The run ended::

    PASS  mutants      2 of 2 items passed, 1452 s
    PASS  drc          3 of 3 items passed, 1569 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 98 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_readout_cycles=4085 synth_cells=25080 die_area_um2=64149 core_area_um2=61971
      cell_area_um2=4960.6 wire_length_um=2.9432e+05 power_mw=53.686 period_ns=1.25
      setup_slack_ns=0.064912 hold_slack_ns=0.007306 timed_endpoints=29244 exceptions=2
      excepted_endpoints=0
    SIGNOFF PASS scu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The lock was compared and passed, and the goal on the die area (64,149 um2 within 64,140 to
64,160) passed. Every own check passed in the same call: the nine floorplan checks, the scan shift
through all 16 chains, the SLVT share (8.4% of 31,876 cells) and the raw bus, the loop and bank
pin report (loop-paths-03 gives its figures), the views' read-back, their port timing at a parent
(model within 0.2 ps of the netlist at SS, TT and FF) and their 852 pin shapes against the GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-06 (route-04)
     - signoff-10 (route-06)
   * - setup at SS, func / shift
     - +37.2 / +7,174 ps
     - +64.9 / +7,265 ps
   * - hold at FF, func / shift
     - +15.3 / +15.3 ps
     - +7.3 / +7.3 ps
   * - clock skew, port skew
     - 24.3, 11.1 ps
     - 20.9, 10.5 ps
   * - cell area
     - 5,371.6 um2
     - 4,960.6 um2
   * - utilization
     - 53.3%
     - 52.6%
   * - static drop VDD / VSS, power at TT
     - 1.23% / 1.00%, 53.8 mW
     - 1.21% / 0.98%, 53.7 mW
   * - wire length
     - 292,388 um
     - 294,317 um

The mutant check's default draw caught every mutant but the known ``map_lock`` survivor, with the
probe bench. The DRC deck ran on 135 of the die's 672 windows, the sample that sign-off draws. The
RTL check proves 20,608 of the 21,368 compare points and leaves 760 to 20,000 random cycles.

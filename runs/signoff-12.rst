signoff-12: the release run
===========================

On the build of signoff-11 (commit ``078fb2d``), ``signoff run signoff/scu.toml --release`` applied
the release bars, under which nothing may be open. It took 33 minutes and ended::

    figures: bench_readout_cycles=4085 synth_cells=25080 die_area_um2=64149 core_area_um2=61971
      cell_area_um2=4960.6 wire_length_um=2.9432e+05 power_mw=53.686 period_ns=1.25
      setup_slack_ns=0.064912 hold_slack_ns=0.007306 timed_endpoints=29244 exceptions=2
      excepted_endpoints=0
    SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock, the goals (readout cycles 4,085 within 4,000 to 4,096, die area 64,149 um2 within 64,140
to 64,160) and the record passed, and its figures equal the README's.

At a release sign-off counts only the design's own bench, not the probe bench. Its mutant check
then caught 30 of 30 and 18 of 20 in control logic (the bar is 14), and two control mutants
survived: ``map_lock`` stuck at 1, which no input reaches, and ``bank_clock_on`` stuck at 1, which
only the probe bench catches. Coverage, also the own bench alone, was 99.4% of lines and 99.1% of
branches. The DRC deck ran on the same 135 of 672 windows as in signoff-11.

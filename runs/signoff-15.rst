signoff-15: the release run of release 1.1
==========================================

On the build of signoff-14 (commit ``e3619a1``), ``signoff run signoff/scu_eco.toml --release``
applied the release bars to the ECO layout, under which nothing may be open. It took 30 minutes and
ended::

    figures: bench_readout_cycles=4085 synth_cells=25080 die_area_um2=64149 core_area_um2=61971
      cell_area_um2=4970.5 wire_length_um=2.9441e+05 power_mw=53.686 period_ns=1.25
      setup_slack_ns=0.064912 hold_slack_ns=0.005344 timed_endpoints=29244 exceptions=2
      excepted_endpoints=0
    SIGNOFF PASS scu_eco: 31 passed; not applicable: antenna, rebuilt, levels

The lock, the frozen table (all seven items kept against the 1.0 layout), the goals (readout
cycles 4,085 within 4,000 to 4,096, die area 64,149 um2 within 64,140 to 64,160, ``cells_moved``
0, and ``cells_added`` 101 and ``nets_rerouted`` 199 printed) and the record passed, and its
figures equal the README's.

As in signoff-12, a release counts only the design's own bench. The mutant check caught 30 of 30
and 18 of 20 in control logic (the bar is 14); ``map_lock`` stuck at 1 and ``bank_clock_on`` stuck
at 1 survived, for the reasons given there. Coverage was 99.4% of lines and 99.1% of branches. The
DRC deck ran on the same 135 of 672 windows as before.

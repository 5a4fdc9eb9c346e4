signoff-06: SIGNOFF PASS on the frozen outline
==============================================

``signoff run signoff/scu.toml --record`` at commit ``bd8c0e0``, on the layout of route-04 that
signoff-05 had judged, after the bench went back to 12 runs and three more deliberate faults
were listed. It took 36 minutes and ended::

    PASS  faults       5 of 5 items passed, 288 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures that it wrote to ``runs/signoff.csv`` are setup +37.2 ps at SS, hold +15.3 ps at FF,
25,080 cells at synthesis, a core of 61,971 um2 in a die of 64,149 um2, 292 mm of wire and 53.8 mW
at TT (an estimate, because the macros' power comes from their typical views and the specification's
figures). The bench passed its 12 runs on the RTL, and on the synthesized and final netlists from
three random starts and from all ones. Mutants passed with two survivors, both listed with their
reason in the tests' notes (``map_lock`` stuck at 1 in the lock grant, a pair's clock-gate enable
stuck at 1). DRC ran on 135 of the die's 672 windows, the command's own sample.

The record check was not compared in this run, because ``--record`` writes the file. A run without
it compares the same layout against these figures.

signoff-21: release run of the 900 MHz grade
============================================

``signoff run signoff/scu_900.toml --release -j 8`` on the build of signoff-20 (the clean clone of
``719db0b``). It took 40 minutes and passed the release bars::

    PASS  mutants      2 of 2 items passed, 1575 s
            note: survivor 97 (control): rtl/scu_run_ctrl.sv:135: u_run_ctrl.map_lock stuck at 1
            note: survivor 104 (control): rtl/scu.sv:264: u_run_ctrl.bank_clock_on stuck at 1
    PASS  drc          3 of 3 items passed, 2119 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 243 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS scu_900: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal signoff-19's and the README's: setup +32.8 ps at SS, hold +8.0 ps at FF,
60.38 mW, 4,085 readout cycles, 25,991 cells at synthesis, die 64,149 um2. At a release only the
design's own bench counts, and the same two control mutants survived as at the release of 1.2:
the bank clock enable held at 1, which the probe bench catches, and ``map_lock`` held at 1 in the
lock grant, whose reason ``tests/README.rst`` gives. The bar is met with 90% of the control
mutants killed.

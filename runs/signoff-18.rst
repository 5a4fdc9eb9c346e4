signoff-18: release run of release 1.2
======================================

``signoff run signoff/scu.toml --release -j 8`` on the build of signoff-17, from the clean checkout
of commit ``728c09a``. It took 29 minutes and gave SIGNOFF PASS with the release bars, where
nothing may be open::

    PASS  bench        16 of 16 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  frozen       7 of 7 items passed, 344 s
    PASS  mutants      2 of 2 items passed, 1342 s
            note: survivor 97 (control): rtl/scu_run_ctrl.sv:135: u_run_ctrl.map_lock stuck at 1 in 'map_lock & map_lock_ack', in the logic of u_run_ctrl.lock_granted
            note: survivor 104 (control): rtl/scu.sv:264: u_run_ctrl.bank_clock_on stuck at 1 in 'bank_clock_on | core_rst_q', in the logic of g_pair[2].u_gate.enable
    PASS  drc          3 of 3 items passed, 1715 s
    PASS  faults       5 of 5 items passed, 130 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS scu: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal the README's: setup +35.7 ps at SS, hold +3.2 ps at FF, 53.76 mW, cell area
5,040.4 um2, 4,085 readout cycles, die 64,149 um2. At a release only the design's own bench counts,
so the pair clock gate held open, which the probe bench catches, survives beside ``map_lock`` stuck
at 1, and 18 of the 20 control mutants are caught (bar 14), as in releases 1.0 and 1.1.

signoff-31: release run of 2.2 at 673a9ff
=========================================

``signoff run signoff/scu_900.toml --release -j 8`` in the working tree at commit ``673a9ff``, with
nothing uncommitted, on the build of signoff-29 (``final.def`` ``5f79a02a...``, the checksum of
``eco/scu22.sha256`` that the clean checkout of signoff-30 rebuilt). It ran beside signoff-30 and
took 1,563 s::

    PASS  frozen       4 of 4 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 1212 s
          note: survivor 97 (control): rtl/scu_run_ctrl.sv:136: u_run_ctrl.map_lock stuck at 1 ...
          note: survivor 104 (control): rtl/scu.sv:266: u_run_ctrl.bank_clock_on stuck at 1 ...
    PASS  drc          3 of 3 items passed, 1386 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  faults       8 of 8 items passed, 166 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS scu_900: 31 passed; not applicable: antenna, rebuilt, levels

At the release bars the design's own bench scores 100% of the mutants and 90% of the control
mutants (the two survivors are the README's), 99.4% of lines and 99.1% of branches. The figures
equal signoff-29's (``power_mw`` 56.431, port skew 8.9 ps), and the record check passes against
``runs/signoff.csv``.

signoff-19: sign-off of the 900 MHz grade, with --record
========================================================

``signoff run signoff/scu_900.toml -j 8 --record`` on the layout of g900-02, with the grade's
synthesis as ``files.synth``, its constraints (1.111 and 2.222 ns with the 50 ps between the clock
pins) and the grade's limits. It took 33 minutes and gave SIGNOFF PASS::

    PASS  bench        16 of 16 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  frozen       4 of 4 items passed, 316 s
    PASS  slack        36 of 36 items passed, 564 s
    PASS  rtl          7 of 7 items passed, 540 s
            note: not a full proof: 767 of 21499 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1286 s
    PASS  mutants      2 of 2 items passed, 1570 s
            note: survivor 97 (control): rtl/scu_run_ctrl.sv:135: u_run_ctrl.map_lock stuck at 1
    PASS  drc          3 of 3 items passed, 1804 s
            note: the deck ran on 135 of the die's 672 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 175 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scu_900: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen table holds the grade to the 1.2 layout's ports, pins, pin order and outline with no
change. Its other figures (27,845 cells moved, 16,220 resized) only say that the layout is new.
Equivalence proved the layout equal to the grade's synthesis with its 36 clocked spare flops, and
the RTL check matched it to the RTL. The bench ran at the grade's period (1.111 ns), and the
probe bench counted forwarding on every bank.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 800 MHz (signoff-16)
     - 900 MHz grade
   * - setup at SS, functional
     - +35.7 ps
     - +32.8 ps, divider ``g_stage[2].quotient_q[12]`` to ``g_stage[3].remainder_q[18]``
   * - hold at FF, both modes
     - +3.2 ps
     - +8.0 ps, ``u_smooth.g_stage[2].carry_q[44]`` to ``carry_q[45]`` (scan input)
   * - clock skew, port skew (clk)
     - 69.0 ps, 10.1 ps (signoff-17)
     - 31.4 ps, 11.2 ps
   * - clock pin slew at TT
     - 35.4 ps
     - 26.6 ps
   * - placed cells, utilization
     - 32,640, 52.7%
     - 32,299, 52.8%
   * - synthesized cells
     - 25,294
     - 25,991
   * - power at TT
     - 53.76 mW
     - 60.38 mW
   * - static drop VDD, VSS
     - 1.21%, 0.98%
     - 1.53%, 1.58%
   * - bench_readout_cycles
     - 4,085
     - 4,085

Power, by ``make g900-power`` from sign-off's power of each instance: clock tree 2.18 mW (507
cells), registers 3.45 mW (6,860), hold buffers 0.41 mW (3,127), other logic 2.55 mW (21,805),
logic 8.60 mW; macros by their typical views 24.22 mW; the specification's macro allowance scaled
to 900 MHz 27.56 mW; 60.38 mW in all. The plan expected about 33 mW of logic and views (we
measure 32.82 mW) and a drop of about 1.4%. The drop reads 1.58% on VSS, at a macro clock buffer
in the channel of pair 2 (160.4, 106.9 um), and 1.53% on VDD, at a repair buffer in the
south-west corner (15.8, 3.5 um). The macro powers are assumed and their views are typical only,
so power and drop are estimates.

Crossings
---------

``make g900-crossing`` on sign-off's parasitics: the crossing report and the pin-skew run, beside
the 1.0 layout timed with the grade's constraints. The grade's crossings keep at least +22.8 ps of
hold at FF and +254.0 ps of setup at SS with ``axi_clk`` 50 ps late or early at its pin, in both
modes; the 1.0 layout still fails hold by 29.3 ps, so the run sees the skew::

    layout mode   corner check     +50 all  +50 cross    -50 all  -50 cross  verdict
    2.0    func   FF     hold          8.0       28.0        8.0       22.8  PASS
    2.0    func   SS     setup        32.4      281.3       32.4      254.0  PASS
    2.0    shift  FF     hold          8.0       28.0        8.0       22.8  PASS
    2.0    shift  SS     setup      7120.3     7120.3     7093.0     7093.0  PASS

The crossings got their 50 ps from the flow's own hold repair, with the allowance in the
constraints from the first run, so their hold is well above release 1.2's 3.0 ps.

Not run here: the own checks of the same layout ran in ``make g900-checks`` before (floorplan,
scan shift, targets, loop report, views, parent timing, LEF pins, all passed).

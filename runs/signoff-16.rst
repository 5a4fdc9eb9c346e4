signoff-16: sign-off of the release 1.2 layout, with --record
=============================================================

``signoff run signoff/scu.toml -j 8 --record`` on the layout of eco-03, with the 1.2 synthesis as
``files.synth`` and the release 1.1 constraints. It took 31 minutes and gave SIGNOFF PASS::

    PASS  bench        16 of 16 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  frozen       7 of 7 items passed, 426 s
            note: placement: frozen.except allows 198 changes
            note: clock_tree: frozen.except allows 70 changes
    PASS  slack        36 of 36 items passed, 620 s
    PASS  rtl          7 of 7 items passed, 701 s
            note: not a full proof: 770 of 21473 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 1315 s
    PASS  drc          3 of 3 items passed, 1660 s
            note: the deck ran on 135 of the die's 672 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_added = 861, with no bound
            note: cells_removed = 198, with no bound
            note: nets_rerouted = 1271, with no bound
    PASS  faults       5 of 5 items passed, 182 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scu: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen table allows the 198 removed gates of the old cones and 70 clock tree changes, which
are the new registers and the spare flops that show as added sinks (the check prints only the
first five names, so we did not see all 70), and every other item of the 1.1 layout is kept: ports, pins, pin order, outline and the placement of every remaining cell. The
equivalence check proved the ECO layout equal to the 1.2 synthesis, the 2,237 endpoints whose
cones synthesis mapped differently included, and the RTL check matched it to the 1.2 RTL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-13)
     - Release 1.2
   * - setup at SS, functional
     - +64.9 ps
     - +35.7 ps, ``acc_clips[0]`` to ``cnt_adc_clips[31]``
   * - hold at FF, both modes
     - +5.3 ps
     - +3.2 ps, ``record_count_q[24]`` to ``records_left[24]``
   * - clock pin slew at TT
     - 33.6 ps
     - 35.4 ps, at ``cnt_adc_clips[2]``
   * - port skew
     - 10.5 ps
     - 10.1 ps
   * - placed cells, utilization
     - 31,977, 52.6%
     - 32,640, 52.7%
   * - power at TT, static drop VDD and VSS
     - 53.7 mW, 1.21%, 0.98%
     - 53.76 mW, 1.21%, 0.98%
   * - bench_readout_cycles
     - 4,085
     - 4,085

The worst setup path is the new counter's carry, from ``acc_clips`` beside the lane stream in the
west to the top counter bit beside the register block. The worst hold is a release 1.1 crossing
path into the core, which lost 2.1 ps because counter registers joined its clock leaves.

Own checks on this build
------------------------

``make crossing-report`` and ``make pin-skew`` ran on sign-off's parasitics of this run for the 1.2
layout and on the flow's extraction for the 1.0 layout. Crossing hold at FF with the 50 ps in,
1.0 against 1.2: AXI registers into the core -29.3 against +3.0 ps, core status into the AXI side
-24.2 against +6.2 ps, noise-map write side -19.3 against +9.1 ps and -18.2 against +17.4 ps, scan
ports -29.1 against +5.6 ps. Setup stays at least +442.7 ps. The pin-skew run::

    layout mode   corner check     +50 all  +50 cross    -50 all  -50 cross  verdict
    1.0    func   FF     hold        -29.1      -29.1      -29.3      -29.3  FAIL
    1.0    func   SS     setup        64.6      489.6       64.6      522.9  PASS
    eco    func   FF     hold          4.6        5.6        3.0        3.0  PASS
    eco    func   SS     setup        35.5      487.4       35.5      442.7  PASS

(the shift mode gives the same hold figures). The core status side counts 37 endpoints in the 1.2
layout against 36, and the noise-map write side 3 against 4 at setup, because the new cones moved
one endpoint between the units.

``make power-breakdown`` splits the 53.76 mW::

    clock tree                       434      1.74
    registers                       6860      3.03
    hold buffers                    3931      0.42
    other logic                    21415      2.40
    logic                                     7.59
    macros, Liberty views              9     21.68
    macro allowance                          24.50
    total                                    53.76
    PASS the classes add up to sign-off's figures

It was seen to fail, by 8 mW on both sums, with the bank's macro power changed from 3 to 2 mW in a
copy of the limits.

``make clip-checks`` passed on the same layout before this run (eco-03). Not run here: the release
bars (``--release``) and a clean-checkout ``make signoff``.

power-01: where release 2.1 draws its power on the workload
===========================================================

Before any recovery of release 2.2 is tried, we broke down the power of release 2.1. Every
figure here comes from sign-off's table of each instance's power in signoff-22, the run that
signed off the 2.1 layout (``final.def`` ``d47c43b7...``). That table is taken at TT with the
extracted parasitics, on the locked bench's workload as sign-off simulates it (36,628 ns, or
32,939 core cycles of 1.111 ns). ``make power-breakdown-21`` sums it with
``checks/power_breakdown.py`` and traces every clock gate with ``checks/gating_report.py``, from
the layout's DEF and the workload's activity. The breakdown is kept as
``checks/reference/power_release21.json`` and ``.txt``, and ``make power-against-21`` holds a
later sign-off folder to it, class by class and macro by macro, within 0.005 mW.

The macro figures rest on the kit's abstract Liberty views, which are typical only, so they are
estimates.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
   * - clock tree (buffers and inverters)
     - 452
     - 2.054
   * - clock gates
     - 55
     - 0.131
   * - registers
     - 6,860
     - 3.453
   * - hold and delay cells
     - 3,127
     - 0.409
   * - other logic
     - 21,805
     - 2.555
   * - logic
     -
     - 8.601
   * - bank views (2.556 to 2.558 mW each)
     - 8
     - 20.452
   * - noise-map view
     - 1
     - 3.766
   * - table, block power without the allowance
     -
     - 32.820
   * - macro allowance (8 x 3.375 + 0.5625)
     -
     - 27.5625
   * - sign-off ``power_mw``
     -
     - 60.382

The classes add up to sign-off's ``power_mw``, ``macro_power_mw`` and its internal, switching and
leakage figures within 0.001 mW. They also meet sign-off's own grouping: the clock tree and the
gates give its ``clock_power_mw`` (2.185 mW), the registers its ``sequential_power_mw``
(3.453 mW), and the hold cells with the other logic its ``combinational_power_mw`` (2.964 mW).
The plan's figures for 2.1 (8.60 mW of logic, a clock tree of 2.18 mW in 507 cells with its
gates) are confirmed. Fill and taps (951,056 cells) draw nothing and are not counted.

By unit
-------

Synthesis flattened the combinational logic, so nearly all of it has top-level names
(``_28208_``, ``rebuffer*``, ``input*``), like the clock tree and the hold buffers. By name alone
a unit holds only its registers, gates and macros, and the top level holds 5.062 mW. The
breakdown therefore also follows each top-level logic cell's output through the layout's nets to
the registers, gates or macros that it reaches, and charges the cell to that unit when it reaches
only one. The 626 cells that reach several units (0.142 mW) and the port logic (0.355 mW) stay
apart, and so does the clock tree, which the gating report splits by gate.

.. list-table::
   :header-rows: 1

   * - Unit
     - By name (registers, gates, macros)
     - Top-level logic feeding it
     - Total mW
   * - ``g_pair[3].u_bank_pair``
     - 5.413
     - 0.141
     - 5.554
   * - ``g_pair[2].u_bank_pair``
     - 5.412
     - 0.126
     - 5.538
   * - ``g_pair[1].u_bank_pair``
     - 5.416
     - 0.093
     - 5.509
   * - ``g_pair[0].u_bank_pair``
     - 5.419
     - 0.086
     - 5.505
   * - ``u_noise_map``
     - 3.766
     - 0.001
     - 3.767
   * - ``u_raw_pipe``
     - 1.245
     - 1.798
     - 3.043
   * - ``u_run_ctrl``
     - 0.462
     - 0.008
     - 0.470
   * - ``u_adc_in``
     - 0.326
     - 0.103
     - 0.429
   * - ``u_smooth``
     - 0.107
     - 0.040
     - 0.147
   * - ``u_peak_detect``
     - 0.085
     - 0.023
     - 0.108

The readout units after smoothing, the divider, the output stage and the register port draw
less than 0.03 mW each.

Macro clock edges
-----------------

An edge here is either transition of a macro's clock pin, because the views charge energy on
both. The share is the pin's rate over the core clock's, so an ungated ``axi_clk`` pin reads 50%.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock pin
     - Edges on the workload
     - Share of core cycles
     - mW
     - pJ per edge
   * - each bank (``g_pair[k].u_bank_pair.g_bank[b].u_ram.u_macro``)
     - ``clk``
     - 65,716
     - 99.75%
     - 2.556
     - 1.425
   * - noise map (``u_noise_map.u_macro``)
     - ``rclk``
     - 65,878
     - 100%
     - 3.766
     - 1.396
   * -
     - ``wclk``
     - 32,939
     - 50%
     -
     -

Without leakage a bank draws 1.353 pJ per edge and the noise map 1.348 pJ, which is the views'
1.345 pJ per clock transition plus the switching of the other pins. Each macro view also leaks
0.129 mW.

Why the largest consumers draw what they draw
---------------------------------------------

- Banks, 20.45 mW. A bank's view charges 1.345 pJ on each transition of its clock, whatever its
  enable does, so its power follows the pair gate. That gate closes only in IDLE, and on the
  workload it stops the bank clocks in 0.25% of core cycles, so each bank sees 1.794e9 edges/s and
  draws 2.41 mW of clock energy and 0.13 mW of leakage. Each 1% of core cycles with the bank
  clocks stopped would be worth 0.024 mW a bank, 0.19 mW over eight.
- Noise map, 3.77 mW. ``rclk`` hangs on the ungated ``clk`` root and ``wclk`` on the ungated
  ``axi_clk`` root, so the map takes 2.70e9 edges/s. It is read only in the readout sweep, and
  the readout stages' gates run in 12.61% of core cycles (4,152 of 32,939). It is written only by
  register writes, and the write-payload gate of the register port runs in 1.65% of AXI cycles.
  At 1.345 pJ, the ``rclk`` edges outside the readout cycles come to 2.11 mW and the ``wclk``
  edges outside the write cycles to 1.19 mW.
- Raw pass-through, about 3.3 mW. The bench drives a fresh random word onto ``raw_in`` in every
  cycle, so each of the 256 bits toggles in half the cycles through two ungated stages of flops
  (1.245 mW), the input buffers, the repeaters across the macro field and the load buffers
  (1.482 mW, of which the ``rebuffer*`` repeaters are 0.918 mW), 736 hold buffers (0.316 mW) and
  the ``raw_out`` port buffers (0.224 mW). This figure follows the bench's data and will be
  different with the chip's.
- Clock tree, 2.05 mW in 452 cells. The ``clk`` root's own tree, which reaches 1,175 ungated
  registers, ``rclk`` and the gates, draws 1.049 mW. The subtrees behind the four pair
  gates draw 0.146 to 0.242 mW each, because those gates are open in 99.75% of cycles. The
  other groups draw 0.043 mW or less each.
- Registers, 3.45 mW. After the raw pipe come the bank pairs (0.28 mW a pair, mostly behind
  the pair gates), then ``u_run_ctrl`` (0.456 mW) and ``u_adc_in`` (0.326 mW) on the ungated
  ``clk`` root. A register clocked in every core
  cycle that never changes still draws 1.13 uW (the mean of the 343 such registers on the root),
  and 0.145 uW behind a gate that runs in 12.61% of cycles.
- Hold and delay cells, 0.41 mW. Their power follows the data on their paths. The 736 on the raw
  pipe's paths draw 0.316 mW, and the other 2,391 draw 0.093 mW together, because their paths
  rarely toggle on the workload.

Clock gating on the workload
----------------------------

``checks/gating_report.py`` traces the ``clk`` and ``axi_clk`` ports through the tree's buffers
and inverters to every clock pin, and starts a group at each of the 55 gates. It found 57 groups,
all 6,860 registers and all 10 macro clock pins, and no tree cell that the breakdown does not class
as clock tree. The tree power that it charges to the groups adds up to sign-off's 2.185 mW. For
each group, the data figure is the registers' output toggles per cycle of the group's clock, and
the sort key is the register clock cycles per second that bring no new data. These are the
groups that lead.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Share of core cycles
     - Data toggles per cycle (mean, max)
     - Held cycles per second
     - Tree mW
     - Registers mW
   * - ``clk`` root
     - 1,175
     - 100%
     - 0.266, 1.00
     - 7.76e11
     - 1.049
     - 2.082
   * - each ``g_pair[k].u_gate``
     - 109
     - 99.75%
     - 0.225, 1.00
     - 7.57e10
     - 0.146 to 0.242
     - 0.17
   * - ``u_smooth.u_stage_gate``
     - 649
     - 12.61%
     - 0.057, 0.50
     - 6.94e10
     - 0.041
     - 0.105
   * - ``u_peak_detect.u_stage_gate``
     - 520
     - 12.61%
     - 0.026, 1.00
     - 5.74e10
     - 0.033
     - 0.080
   * - ``u_baseline.u_stage_gate``
     - 163
     - 12.61%
     - 0.034, 0.38
     - 1.79e10
     - 0.011
     - 0.026
   * - each bank's ``u_sum_gate``
     - 39
     - 49.82%
     - 0.08, 0.38
     - 1.61e10
     - 0.016 to 0.019
     - 0.025 to 0.027
   * - each bank's ``u_read_gate``
     - 39
     - 43.60%
     - 0.09, 0.44
     - 1.39e10
     - 0.013 to 0.019
     - 0.024 to 0.026

The ``clk`` root by unit:

.. list-table::
   :header-rows: 1

   * - Unit on the ``clk`` root
     - Registers
     - Data toggles per cycle
     - Held cycles per second
   * - ``u_run_ctrl``
     - 403
     - 0.004
     - 3.61e11
   * - ``u_raw_pipe``
     - 512
     - 0.500
     - 2.30e11
   * - ``u_adc_in``
     - 211
     - 0.259
     - 1.41e11
   * - top level (36 spare flops and the reset registers)
     - 38
     - 0
     - 3.42e10
   * - ``u_peak_out``
     - 11
     - 0.002
     - 9.88e09

What we read from it:

- ``u_run_ctrl`` clocks 403 registers on the ungated root in every core cycle, and they change
  in 0.4% of those cycles. These are the counters (``cnt_peaks``, ``cnt_framing``,
  ``cnt_adc_clips``, ``cnt_truncated`` and ``cnt_ignored`` at 32 bits, ``cnt_records_summed`` and
  ``records_left`` at 30), the offset sum (39), the map word ``map_q`` (64) and smaller state.
  299 of them never toggle on the workload, and they draw 0.338 mW. All 403 draw 0.456 mW,
  plus their share of the root's leaf buffers. It is the clearest case of registers
  clocked while they hold.
- The pair gates are open in 99.75% of cycles, so the 109 lane registers behind each of them
  (addresses, samples and selects) and both banks are clocked almost always. On this workload a
  pair gate saves very little.
- The smoothing and peak-detect stages are gated to the readout cycles already. Inside them,
  most registers hold, but at 0.145 uW a register there is little left to gain (0.19 mW for both
  groups' registers together).
- ``u_raw_pipe`` reads 0.500 because random data repeats its old bit in half the cycles. It takes
  new data in every cycle and is not a gating case. Its registers are ungated by design.
- Every group below the table draws at most 0.010 mW in registers. The divider's stage gates and
  the output entries run in at most 0.26% of core cycles, so finer gating has little left to win
  there.

What was not checked
--------------------

- The data figure is the output toggle rate. It cannot tell a register that loads its own value
  from one that holds, which is why the raw pipe reads 0.5.
- Only the one workload was measured. The raw bus and the readout figures follow the bench's
  data.
- Sign-off was not run. The figures are signoff-22's table as it was copied from that run.
- The checks were seen to fail. ``make power-selftest`` (``tests/power/self_test.sh``) feeds the
  scripts damaged inputs. A table without its largest clock buffer (``clkbuf_0__07244_``,
  0.022 mW) fails the ``power_mw``, internal, switching and ``clock_power_mw`` sums (60.3603
  against 60.3824 mW). A line cut short fails as unreadable. A reference with the registers and
  ``g_pair[1].u_bank_pair.g_bank[0].u_ram.u_macro`` lowered by 0.01 mW fails ``--against``,
  naming both, while other logic lowered by 0.004 mW stays within the tolerance. Activity without
  ``u_noise_map.u_macro.wclk`` fails the breakdown. The gating report fails on activity without
  ``u_smooth.u_stage_gate.u_icg.GCLK``, and on a DEF with the clock pin of
  ``u_axi_regs.rdata_q[0]`` taken off its net ("1 registers on no traced tree"). The self-test
  itself fails when it is given a sign-off folder whose table lacks that clock buffer.

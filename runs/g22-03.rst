g22-03: the first routed 2.2 layout with every recovery, and sign-off's reading of it
======================================================================================

``make g22-layout THREADS=8`` with ``flow/scu/grade_22.tcl`` as of commit ``adc93ec``: the noise-map
gates (RTL), the spare flops re-hung after the tree, delay cells for hold repair, a hold margin of
8 ps on the routed wires with no padding, the ECO's setup margin of 33 ps and SLVT cells with
over 100 ps of slack set back to LVT. A thread count of 4 gave the same ``final.def``
(``1e9d5767...``) bit for bit. Sign-off ran in full with ``--record``
(``build/signoff/scu_900``, 23 minutes).

Three faults of the flow showed on the way
------------------------------------------

Padding on the routed wires. The repair on the routed wires, which runs before the ECO with its
own margin of 2 ps, found 4 ends under it and then padded 620 ends that met it. With the margin
set to the grade's 8 ps and no padding there either (the router's hooks, ``hold_pad_none``), the
layout has 1,512 hold and delay cells in place of 2,051.

The Vt recovery took the loop's slack. Each SLVT cell was set back to LVT where the worst setup
slack of the block stayed within 0.5 ps. Swaps along one path could then add up, and the
accumulate loop fell from +93.1 ps on ``route.odb`` to +37.4 ps at SS, under its goal of +50 ps.
A swap is now also taken back where the cell's own paths keep less than the 100 ps margin. The loop
ends at +93.2 ps at SS and +28.6 ps at FF, and 1,008 of 1,308 candidates are swapped (1,223
before).

A check of a stage's database from the command line. ``make loop-report CHECK_DB=build/scu22/...``
without the grade's ``GRADE_INPUTS`` saw other stage checksums and rebuilt the layout under it.
The same command rebuilt it again correctly, bit for bit, but checks of a build folder must go
through the grade's own make variables (``g22-checks``) or read a copy.

Sign-off
--------

::

    PASS  bench        16 of 16 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  frozen       4 of 4 items passed, 269 s
    PASS  power        4 of 4 items passed, 501 s
    PASS  slack        36 of 36 items passed, 528 s
    PASS  gatesim      24 of 24 items passed, 725 s
    PASS  ir           2 of 2 items passed, 886 s
    PASS  clocks       16 of 16 items passed, 1032 s
    PASS  mutants      2 of 2 items passed, 1290 s
    PASS  drc          3 of 3 items passed, 1400 s
    FAIL  goals        15 of 17 items passed, 0 s
            fail port_skew_ns: 0.019826 (at most 0.015)
            fail ir_drop_pct: 1.7046 (at most 1.58)
    PASS  faults       8 of 8 items passed, 172 s
    SIGNOFF FAIL scu_900 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - g22-03
     - Release 2.1
   * - power without the allowance (``power_mw`` - 27.5625)
     - at most 29.8 mW
     - 28.842 mW (56.405 - 27.5625)
     - 32.820 mW
   * - setup at SS, hold at FF
     - +30 ps, +5 ps
     - +36.9 ps, +8.1 ps
     - +32.7, +8.0 ps
   * - mean arrival of ``clk`` SS/FF, ``axi_clk`` SS/FF
     - within 10 ps of 2.1's
     - 238.5/146.8, 240.3/143.0 ps
     - 243.8/149.6, 245.0/145.4 ps
   * - port skew
     - at most 15 ps
     - 19.8 ps: ``g_pair[3]...g_bank[1].sum_q[33]``, the last flop of scan chain 1, at 258.4 ps
     - 11.6 ps
   * - static drop VDD, VSS
     - 1.53%, 1.58%
     - 1.70% at ``rebuffer309`` (15.9, 3.0 um), 1.26%
     - 1.53%, 1.58%
   * - crossings with the clock pins 50 ps apart (``make g22-crossing``)
     - at least +15 ps of hold
     - +9.4 ps
     - +22.7 ps
   * - hold and delay cells: crossing, port, macro, other (``make g22-hold``)
     - 290, 800, 601, 1,001
     - 155, 546, 416, 395 (1,512)
     - 479, 1,046, 601, 1,001 (``checks/reference/hold_release21.json``)
   * - accumulate loop at SS, FF (loop report)
     - +50 ps, +20 ps
     - +93.2 ps, +28.6 ps
     - +62.4, +28.7 ps
   * - SLVT share
     - within 32%
     - 7.0%
     - 8.7%

Power by class against 2.1 (``make g22-power``): clock tree 1.870 mW (2.054), clock gates 0.127
(0.131), registers 3.385 (3.453), hold and delay cells 0.274 (0.409), other logic 2.433 (2.555),
each bank's view 2.556 to 2.558 mW (2.556 to 2.558) and the noise map's 0.300 mW (3.766). No class
or macro is higher than 2.1's. The breakdown's cross-check against sign-off's clock figure failed
by 0.001 mW at first, because the buffer that leads the noise map's gated clock, ``macro_lead*``,
was counted as logic; ``checks/power_breakdown.py`` now counts it in the clock tree.

Three goals missed
------------------

Crossings. The repairs hold every end to 8 ps including the 50 ps of inter-clock uncertainty, so
the crossings end near +9 ps. 2.1 kept +22.7 ps only through the over-repair of its 10 to 14 ps
buffers. g22-04 gives the stages that repair a larger inter-clock hold uncertainty.

Port skew. Sign-off counts every register behind a port path, and the last flop of scan chain 1 is
``sum_q[33]`` of bank 7, behind the pair gate and the bank's sum gate, 19.8 ps after the mean of
all ``clk`` registers. A leaf of nine raw-bus registers in the south-west corner comes next, about
16 ps late. The tree's mean is 5.3 ps earlier than 2.1's, while those leaves arrive as late as
2.1's did (the 2.0 flow put its latest port register 10.5 ps after a mean of 245.1 ps at global
route).

Static drop. The worst VDD node is the end of the bottom rows of the west column, where 14 buffers
and inverters after the raw bus's first registers are packed against the halo of bank 0, the
farthest corner from the M8 and M9 straps.

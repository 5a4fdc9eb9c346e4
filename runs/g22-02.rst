g22-02: the recoveries of release 2.2, one at a time at global route
====================================================================

Each run adds one change to the one before it and is judged at global route against the baseline
g22-01, with the power of ``make grt-power`` (the workload simulated on the run's own netlist, see
g22-01). The runs were made with frozen copies of ``flow/scu/grade_22.tcl`` as it grew, into
``build/scu22-r1`` to ``-r6``, at 4 threads. Hold cells are those that hold repair added after
the tree and at global route; the clock arrival is the mean over all registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Power (mW)
     - Hold cells, tree + global route
     - Setup/hold at global route (ps)
     - ``clk`` arrival SS/FF (ps)
     - Kept
   * - g22-01
     - baseline
     - 32.898
     - 2,218 + 1,034
     - +27.6 / +8.3
     - 243.4 / 148.4
     -
   * - r1
     - noise-map clock gates (RTL), the gates taken with the macro up its branch
     - 29.552 (-3.346)
     - 2,205 + 1,026
     - +37.6 / +7.9
     - 249.6 / 150.8
     - yes
   * - r2
     - spare flops on ``axi_clk``, spare flops kept out of the tree build
     - 29.312 (-0.240)
     - 2,030 + 962
     - +26.5 / +8.6
     - 258.5 / 160.2
     - no
   * - r3
     - delay cells for hold repair
     - 28.923 (-0.389)
     - 1,052 + 1,058
     - +26.6 / +8.4
     - 258.5 / 160.2
     - yes
   * - r4
     - margin of 6 ps on the routed wires, no padding
     - 28.906 (-0.017)
     - 1,052 + 14
     - +26.6 / +6.1
     - 258.5 / 160.2
     - yes
   * - r6
     - spare flops re-hung after the tree instead of r2's, with r3 and r4
     - 29.025
     - 1,160 + 32
     - +20.5 / +6.0
     - 240.0 / 147.6
     - yes

Noise-map clocks (r1). The gates alone take 3.35 mW, as the breakdown of power-01 predicted
(3.77 mW in the map's view, of which it keeps what its reads and writes need). Behind an ``ICGx1``
the macro's clock pins came 66 ps (``rclk``) and 70 ps (``wclk``) after their registers: the
gate drove about 25 fF with 140 ps of slew. The tree now takes each gate with its macro, swaps it
for an ``ICGx5`` and climbs the buffer ahead of it, a ``BUFx4`` that loads the branch less than
the root's ``BUFx12f``. ``wclk`` found only two levels of the AXI tree to climb, so its lead is
taken after the delay chain that balances that tree is in, and it leaves inside the chain. Leads
at the fast corner: ``rclk`` 40.7 ps, ``wclk`` 35.4 ps (2.1: 20.6 and 10.4 ps). The gates' enable
checks are read after the tree in the sign-off run of the final layout.

Spares (r2, replaced by r6). Four clusters beside the register port get a flop on ``axi_clk``.
Keeping the spare flops out of the tree build and hanging each on a working leaf afterwards moved
the tree's mean arrival 9 ps later at SS, with the AXI tree following it through its balance
chain (+19 ps): a tree built on 40 fewer sinks came out differently, outside the 10 ps that the
chip's clock balance allows. r6 builds the tree with the spare flops in it, as 2.0 did, and then
moves the 13 flops that sit on leaves of their own to the nearest working leaf, removing the 7
emptied tree buffers. Its arrival equals the baseline's within 3.4 ps. Every spare flop is then
on a leaf that clocks working registers (``reports/spare_leaves.rpt`` names each leaf and its gate).
In the channels no ungated register lies within 30 um, so those flops take the bank pair's leaf.

Delay cells (r3). With ``HB1xp67`` to ``HB4xp67`` allowed to hold repair alone, the tree stage
added 1,049 cells where it had added 2,027 buffers. The router reached every pin in the strip, the
channels and the side columns (0 violations in r3, r4 and r6), and the worst slew at a delay
cell's pin at SS is 233.5 ps on r4 (``make delay-cells``), within the 320 ps limit. The don't-use
list barred them only because its ``*xp*`` pattern keeps the fractional drives out for pin access.

Margin on the routed wires (r4). The baseline's 1,032 padding buffers go: the repair now aims at
6 ps and pads no end that meets it (``-hold_missed_only``), and the ECO on the routed database
mends any end below the same margin (13 buffers in r4). The power difference is small at global
route because the padded ends sit on quiet paths.

What the sign-off tool measured on r4 (``--only power,ir,slack,clocks,electrical``, own ``--out``):
56.333 mW, so 28.77 mW without the allowance; setup +31.65 ps, hold +5.13 ps. The hold was too
close to the 5 ps goal, and r6 ended setup at +29.0 ps on the flow's extraction, so the final
settings raise the hold margin to 8 ps and let the ECO repair setup to 33 ps (g22-03).

Logic recovery. The router's power recovery at global route (``-recover_power`` with a setup
margin of 45 ps) resized nothing, because it treats the paths under its margin as failing and
took every move back. SLVT cells are instead set back to LVT on the routed database, one at a
time from the most slack, where the worst setup slack stays within 0.5 ps of its value: on r6,
1,102 of the 1,190 SLVT cells with over 100 ps of slack. Cells sized up by repair were not sized
down.

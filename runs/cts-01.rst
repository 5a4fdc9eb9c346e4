cts-01: clock trees, macro clock pins and the tree balance
==========================================================

This was the first run of the ``cts`` stage on the SMOOTH_TAPS = 9 placement, with the estimates
still on the platform's wire values.

Macro clock pins
----------------

The tree builder would put the macros on a tree of their own, clocked apart from the registers
that drive their pins. The stage takes every macro clock pin off its net before the build and
hangs it on the leaf net of the nearest register that drives the macro's pins, and only a register
on the same clock net qualifies. For a bank that is the pair's gated clock, so the bank stays
behind its gate::

    clock tree: g_pair[0].u_bank_pair.g_bank[0].u_ram.u_macro/clk follows g_pair[0].u_bank_pair.ram_ce[0] (13.5 um)
    clock tree: g_pair[3].u_bank_pair.g_bank[1].u_ram.u_macro/clk follows g_pair[3].u_bank_pair.ram_addr[1][4] (2.0 um)
    clock tree: u_noise_map.u_macro/rclk follows u_run_ctrl.map_raddr[6] (34.3 um)
    clock tree: u_noise_map.u_macro/wclk follows u_axi_regs.map_wen_q (15.2 um)

The noise map's read side has no pin register nearer than 34 um, because ``map_raddr`` sits with
the sweep in ``u_run_ctrl``. In this run the macro pin joined the leaf net itself, which
signoff-01 later showed to be wrong for the leaf's slew.

Tree balance
------------

The tree builder made a clk tree of 6,642 sinks at 284 to 308 ps (skew 25 ps) and an axi_clk tree
of 145 sinks at 133 to 139 ps. The AXI registers exchange data with the core at one core period,
so the earlier axi_clk tree broke hold into the core by up to 151 ps in the trial
(``u_run_ctrl.stop_q``). The stage now finds the registers on paths between the two clocks and
puts buffers between the axi_clk pin and its tree, one at a time, until the two groups' mean
arrivals at SS are within half a buffer::

    clock tree: axi_clk crossing registers 155.0 ps ahead of clk with 0 delay buffers
    clock tree: axi_clk crossing registers 14.8 ps ahead of clk with 6 delay buffers
    clock tree: axi_clk crossing registers -9.3 ps ahead of clk with 7 delay buffers

.. list-table::
   :header-rows: 1

   * - Registers (mean arrival, ps)
     - SS
     - FF
   * - axi_clk, 83 crossing registers
     - 297.1
     - 175.0
   * - clk, 105 crossing registers
     - 287.8
     - 176.7
   * - clk, all 6,651 registers (spread)
     - 286.8 (61.1)
     - 174.2 (38.3)

Both roots stand under the north pins, at (124.9, 223.6) um for clk and (124.8, 221.9) um for the
first buffer of the axi_clk chain, inside the readout strip. The latest clk registers are those
of the bank pairs, behind two clock gates at the far south end of the tree.

Hold
----

After the tree and the constraints read again, 2,218 endpoints were under the 10 ps hold margin
at one corner or the other (counted in a scratch copy of the stage, just before hold repair). About half were scan inputs that meet hold by less than the margin,
and the rest were data pins and every macro input, where the banks need about 50 ps:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - under -20 ps
     - -20 to 0 ps
     - 0 to 10 ps
   * - scan inputs (SI)
     - 7
     - 147
     - 932
   * - flop data (D)
     - 41
     - 148
     - 405
   * - bank inputs
     - 359
     - 52
     - 2
   * - noise map inputs
     - 4
     - 107
     - 14

Hold repair put in 4,221 buffers at the tree, and global routing another 1,593. Setup stayed
at +46.4 ps after the tree and hold at +10.0 ps, both on estimated wires.

The balance held on the estimates but not on the routed layout: see route-01.

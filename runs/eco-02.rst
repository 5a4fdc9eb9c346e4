eco-02: crossing paths repaired for 50 ps between the clock pins
================================================================

Release 1.0 needed the chip to deliver ``clk`` and ``axi_clk`` within 20 ps of each other, because
the crossing paths inside the block had only 20.7 ps of hold at FF (route-06). Release 1.1 allows
50 ps in either direction. We timed the route-06 layout with the release 1.1 constraints, which
add the skew as inter-clock uncertainty (hold 58 ps, setup 110 ps into ``axi_clk`` and 80 ps into
``clk``), and applied the ECO of ``eco/`` to it. The start was the 1.0 layout as make rebuilds it
from the unchanged scripts, ``final.def`` ``dde20e29...``, the checksum of signoff-11, which
``make eco-layout`` checks before it starts.

Cause
-----

With the skew in, 95 of the 115 crossing endpoints failed hold at FF, down to -29.3 ps, in both
modes. Setup kept at least 489.6 ps at SS. The worst ends were the AXI registers that the core
loads at START (``record_count_q`` into ``records_left``, ``length_q`` into ``last_address``,
``offset_q`` into ``offset_run``) and the core counters that the AXI side reads into
``rdata_q``. The two trees are balanced to each other at these registers (specification, section
Clock trees), so only the hold margin of the flops stood between them and the skew. Scan port ``scan_in[14]``, which the functional mode times on ``clk`` into an
``axi_clk`` flop, failed too.

Fix
---

``eco/crossing_eco.tcl`` read the 1.0 layout on its extracted parasitics, and every crossing
endpoint under 4 ps of hold at FF got a delay cell in front of its pin, one round at a time. The
script took out the fillers, locked every 1.0 cell, put the new cells in the nearest free sites,
routed only their nets again and filled the rows. Its report::

    start: 115 crossing endpoints, 98 under 4 ps of hold, worst -29.3 ps
    round 1: 98 cells
    round 2: 3 cells
    cells added: 101 (90 HB4xp67_ASAP7_75t_L, 11 BUFx2_ASAP7_75t_L)
    endpoints served: 98
    cells of the 1.0 layout moved: 0
    distance from cell to its pin: mean 0.61 um, largest 1.35 um
    nets routed again: 199
    router violations: 0

It took 13 s. Round 2 gave a ``BUFx2`` to three endpoints that were still under 4 ps after their
first cell. An ``HB4xp67`` added 34 ps at FF in front of ``records_left[24]``.

Crossing endpoints
------------------

``make crossing-report`` on sign-off's parasitics of each layout (1.0: signoff-10's build, the
same ``final.def``; ECO: signoff-13), with the release 1.1 constraints. Slacks in ps, functional
mode. The shift mode gives the same hold figures, and far larger setup figures at its 10 ns
period.

.. list-table::
   :header-rows: 1

   * - Direction
     - Unit
     - Endpoints
     - Hold at FF, before
     - after
     - Failing before
     - Setup at SS, before
     - after
   * - ``axi_clk`` to ``clk``
     - AXI registers into the core
     - 54
     - -29.3
     - +5.2
     - 54
     - +686.8
     - +607.7
   * - ``axi_clk`` to ``clk``
     - noise-map write side
     - 19
     - -19.3
     - +12.3
     - 6
     - +705.5
     - +705.3
   * - ``axi_clk`` to ``clk``
     - scan ports
     - 1
     - +16.5
     - +15.4
     - 0
     - +489.6
     - +489.5
   * - ``clk`` to ``axi_clk``
     - core status into the AXI side
     - 37
     - -24.2
     - +5.3
     - 32
     - +790.2
     - +710.8
   * - ``clk`` to ``axi_clk``
     - noise-map write side
     - 3
     - -18.2
     - +14.7
     - 2
     - +857.2
     - +813.8
   * - ``clk`` to ``axi_clk``
     - scan ports
     - 1
     - -29.1
     - +4.4
     - 1
     - +522.9
     - +442.0

The noise-map write side is the lock exchange: ``map_lock`` into the AXI side's write enable,
acknowledge and write error, and ``map_lock_ack_q`` back into the core's run state. The scan ports
are ``scan_in[14]`` into ``length_q[10]`` and ``offset_q[8]`` out to ``scan_out[14]``. Of the 98
endpoints served, 95 failed and 3 had less than the ECO's 4 ps of hold.

Clock pins apart
----------------

``make pin-skew`` timed both layouts on the 1.0 constraints, on sign-off's parasitics, with a
source latency of +50 ps and then -50 ps on ``axi_clk``. Before timing, each session checked that
an ``axi_clk`` register's clock moved by exactly the latency and a ``clk`` register's did not.
Worst slack in ps over all paths and over the crossings:

.. list-table::
   :header-rows: 1

   * - Layout
     - Mode
     - Corner
     - +50, all
     - +50, crossings
     - -50, all
     - -50, crossings
     - Verdict
   * - 1.0
     - func
     - FF (hold)
     - -29.1
     - -29.1
     - -29.3
     - -29.3
     - fail
   * - 1.0
     - func
     - SS (setup)
     - +64.6
     - +489.6
     - +64.6
     - +522.9
     - pass
   * - 1.0
     - shift
     - FF (hold)
     - -29.1
     - -29.1
     - -29.3
     - -29.3
     - fail
   * - 1.0
     - shift
     - SS (setup)
     - +7,189.6
     - +7,189.6
     - +7,222.9
     - +7,222.9
     - pass
   * - 1.1
     - func
     - FF (hold)
     - +4.4
     - +4.4
     - +5.2
     - +5.2
     - pass
   * - 1.1
     - func
     - SS (setup)
     - +64.6
     - +489.5
     - +64.6
     - +442.0
     - pass
   * - 1.1
     - shift
     - FF (hold)
     - +4.4
     - +4.4
     - +5.2
     - +5.2
     - pass
   * - 1.1
     - shift
     - SS (setup)
     - +7,189.5
     - +7,189.5
     - +7,142.0
     - +7,142.0
     - pass

The worst path of the 1.0 layout with ``axi_clk`` 50 ps early, at FF::

    Startpoint: u_axi_regs.record_count_q[24]$_DFF_P_ (clocked by axi_clk)
    Endpoint: u_run_ctrl.records_left[24]$_DFFE_PP_ (clocked by clk)
     -50.00  -50.00   clock source latency
      1.24   92.59 ^ u_axi_regs.record_count_q[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.04  149.59 v u_run_ctrl.records_left[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
      1.64  164.61 ^ u_run_ctrl.records_left[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      8.00  172.61   clock uncertainty
      6.24  178.85   library hold time
            -29.26   slack (VIOLATED)

On the ECO layout the same path passes through ``eco_skew10072`` (``HB4xp67``, 34.0 ps) and
keeps +5.2 ps. With ``axi_clk`` 50 ps late the worst 1.0 path is the ``scan_in[14]`` port path
(-29.1 ps), which the ECO takes to +4.4 ps.

Sign-off
--------

``signoff run signoff/scu_eco.toml --record`` on this layout (signoff-13) gave SIGNOFF PASS. Its
frozen check compared the layout with the 1.0 ``final.def``::

    PASS  frozen       7 of 7 items passed, 304 s

with ``cells_added`` 101, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 199. The fillers are placed again with the same names wherever no new cell
stands, so the frozen check needs no exception for them. On the release 1.1 constraints the whole
layout keeps +64.9 ps of setup at SS, and hold at FF is +5.3 ps, on a crossing path. On the 1.0
constraints the final timing of the ECO layout reads +64.6 ps of setup and +7.6 ps of hold, which
were +64.9 and +7.3 ps on route-06.

Side effects
------------

The ECO touched no clock wire, but the new wires couple slightly to their neighbours, and the
mean clock arrival moved in the sixth digit. That was enough to change the register that the port
budgets take as their reference. In the session that writes the FF timing model, which has no
driving cell at the inputs, the worst hold end ``raw_west[220]`` went from +4.3 to +3.2 ps for that
reason alone. Sign-off's port paths are timed with the driver and were not worse.

Not checked
-----------

The release 1.1 constraints carry the skew as uncertainty, and the pin-skew run moves ``axi_clk``
by exactly 50 ps. Neither covers a skew that differs between the rising edges used for setup and
for hold of one path, which the chip's 50 ps must include. The HB4xp67 cells are in the flow's
list of cells kept out of repair because their weak drive crowds pins; here each drives one flop
pin under a micron and a half away, and the router routed all of them.

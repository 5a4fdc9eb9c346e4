eco-03: the clipped-sample counter and spare cells added to the routed 1.1 layout
=================================================================================

Release 1.2 adds ADC_CLIPS and seeds spare cells, as an ECO on the 1.1 layout. The start was the
1.1 layout as ``make base-layout`` rebuilds it from the 1.1 RTL (``eco/base_rtl.patch`` applied
to a copy of ``rtl/``): the 1.0 ``final.def`` came out as ``dde20e29...`` and the 1.1 one as
``caa26113...``, the checksums of signoff-11 and signoff-14, and the base synthesis netlist was
byte for byte the one of a clean checkout of the release 1.1 commit. The 1.2 RTL synthesized with
the same settings to 25,303 cells, 214 more than 1.1, with 35 more flops.

Finding the patch
-----------------

A first comparison took every endpoint whose fan-in cone differed in structure between the two
netlists: 2,659 endpoints and 13,031 gates to copy, most of them in the smoothing, divider and
peak units that the change does not touch. Synthesis maps unchanged logic a little differently
once the netlist changes. Comparing cones by function class, with cell sizes, threshold flavours
and buffers ignored, still left 2,274. So the ECO names the endpoints whose function the RTL change
touches (settings file), and takes the new registers by name: 37 endpoints and 35 registers.
Every other endpoint keeps its 1.1 logic, and sign-off's equivalence check proves the whole
netlist against the 1.2 synthesis.

A net of a new cone that has the same structure as a net of the 1.1 netlist is taken from the
layout instead of being copied. The first run stopped because such a gate (``_28801_``) no longer
existed in the layout, since repair had removed it; the comparison now reuses only gates that the
layout's DEF still holds. The patch then copies 460 gates and reuses 270 nets of the layout and 23
ports (behind their input buffers).

Result
------

Two sessions in the router (``clip_counter_eco.tcl``, ``clip_counter_repair.tcl``), 15 s and 16 s,
with the extraction between them::

    endpoints rewired: 37
    cells added: 495, of which 35 registers
    cells removed: 198
    spare cells: 360 in 36 clusters on a 30.33 x 32.40 um grid
    cells of the 1.1 layout moved: 0
    nets routed again: 846
    router violations: 0
    extracted: setup -72.3 ps, hold -17.5 ps, 6 setup ends and 5 hold ends under margin, 0 electrical
    after setup repair: setup 21.3 ps
    round 1: 5 hold buffers
    round 2: 1 hold buffers
    after repair, before routing: setup 21.4 ps, hold 3.0 ps (scan enable pins aside)
    repair: 6 cells added, 13 new cells resized, 46 nets routed again
    router violations: 0

The 198 removed gates are the old cones of ``rdata_q`` (162), ``read_slverr_q`` (18),
``write_ready_q`` (14) and ``arready_q`` (4). The delay cells of release 1.1 in front of
``rdata_q`` stay, with the new cone driving the first of them. The setup misses before repair were
the top bits of the new counter, whose carry runs from the west, where ``acc_clips`` sits by the
lane stream, to the counter beside the register block; repair resized 13 new cells. The hold
misses were one read data bit, three scan hops into new registers and the hop out of one (into ``map_q[60]``).

The 35 new registers joined 12 leaf nets of the core clock, at most three on a leaf, and reach
their clock 0.2 to 3.2 ps later than the other sinks of their leaf at SS (1.8 ps on average). They
went into the clk chains of their nearest registers: chain 3 gained 1, chain 4 2, chain 6 5 and
chain 9 27, so chain 9 is now the longest at 470 flops. ``make scan-sim`` shifted all 16 chains
with the new map.

Decisions on the way
--------------------

- Counter leaves. With the nearest leaf alone, the 32 counter registers all joined one leaf net,
  which went from 19 to 51 sinks. The ECO now puts at most three new registers on a leaf.
- Setup margin. Repaired to 0 ps, the counter's carry path ended at +2.5 ps in the ECO session and
  +14.9 ps in the flow's final timing. The repair now aims at 20 ps.
- Spare flops. A trial layout with spare flops, clock and data tied low, passed sign-off's
  structure, constraint and equivalence checks, but the flow's own endpoint check failed on their
  clock pins as unclocked registers. The check now leaves out a clock pin that a tie cell drives on
  a dont_touch cell, and was seen to fail on a counter register whose clock was tied low.
- Spare grid. A 27 x 22.68 um grid from the core's corner put columns in two of the four channels
  only. The columns now stand half a pair apart with one down the middle of each channel, and the
  row pitch of 32.4 um gives 36 clusters, 1.1% of the cells.

Checks
------

``make clip-checks`` passed on this layout: the floorplan check on the shared placement, scan
shift of 16 chains, SLVT 8.1% of 32,640 cells, the raw bus, the loop report (loop +138.8 ps at SS
and +26.6 ps at FF, as in 1.1), the views' read-back, parent timing within 0.2 ps at SS, TT and FF,
and the LEF's 852 pin shapes against the GDS. The flow's final timing on the 1.0 constraints read
+35.5 ps of setup at SS and +4.6 ps of hold at FF. Sign-off is signoff-16. A first sign-off of an
earlier build of this ECO, with the 27 x 22.68 um spare grid, also gave SIGNOFF PASS (30 checks,
setup +49.2 ps, hold +2.9 ps); its layout was replaced by this one and is not recorded.

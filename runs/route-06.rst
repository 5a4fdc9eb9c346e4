route-06: scan chains reordered by clock leaf after the clock tree
==================================================================

A scan hop is one flop's QN straight into the next flop's SI, so its hold need is the SI hold time,
the 8 ps hold uncertainty and whatever the two clock paths differ by below the point where they
part. The chains were stitched by location after global placement, before any clock tree, so hops
crossed leaf buffers and clock gates freely.

Cause
-----

On route-04's placed database we ran the clock tree stage up to its repair and timed all 6,773 hops
at FF, with ``scan_en`` free as the flow times them:

.. list-table::
   :header-rows: 1

   * - Hop
     - Hops
     - Mean need (ps)
     - Mean clock-to-QN and wire (ps)
     - Mean slack (ps)
     - Mean nominal skew (ps)
   * - same leaf
     - 4,218
     - 14.8
     - 34.7
     - 19.9
     - 0.1
   * - other leaf, same gate
     - 760
     - 18.9
     - 37.9
     - 19.0
     - 1.3
   * - other gate, or ungated
     - 1,795
     - 23.9
     - 34.4
     - 10.4
     - 2.2

The data side is the same in each class. A hop to another gate needs 9 ps more, and little of it
is nominal skew: it is the 5% late and early derate on the two clock paths below their common
point, which clock reconvergence pessimism removal does not take back. For example,
``g_pair[1].u_bank_pair.ram_ce[0]`` to ``u_run_ctrl.read_first`` shares only the first buffer of
the clk tree (5.0 ps of pessimism removed) and read -5.0 ps before repair.

Change
------

``flow/lib/scan_reorder.tcl`` runs in the clock tree stage after the tree and before timing
repair. It traces each chain from its ``scan_in`` port, keeps the flops behind one clock gate
together and the flops of one leaf next to each other, orders the groups as they lay along the
stitched chain, and walks each leaf nearest-neighbour first. Every SI then moves to the QN of the
flop before it, the ``scan_out`` side follows the new last flop, and the 14 buffers left driving
nothing are removed. Each chain keeps its flops, its length (442, 443 and, on axi_clk, 145), its
domain and its ports, and the chain map for the scan shift simulation is written again. A net
that reaches no scan input, or two, stops the stage; both were seen on a damaged database.

On route-04's placed database alone, the reorder put 6,035 of the 6,773 hops on one leaf (4,218
before), 393 to another leaf of the same gate (760) and 345 to another gate (1,795), for 17.4 mm of
hop wire against 14.4 mm.

Results
-------

Same netlist and placement as route-05, both with 2 ps of hold margin. Sign-off's timing
(``--only slack,electrical``, passed) on each layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-05
     - route-06
   * - setup at SS, func / shift (ps)
     - +103.0 / +7,190
     - +64.9 / +7,265
   * - hold at FF, func / shift (ps)
     - +6.9 / +6.9
     - +7.3 / +7.3
   * - hold buffers
     - 4,666 (393 um2)
     - 3,824 (325 um2)
   * - ... at macro inputs
     - 2,134
     - 2,133
   * - ... at scan inputs
     - 1,056
     - 253
   * - ... at data inputs
     - 1,468
     - 1,433
   * - ... elsewhere
     - 8
     - 5
   * - design area (um2), utilization
     - 32,680, 52.7%
     - 32,606, 52.6%
   * - cells (taps and fill aside)
     - not counted
     - 31,885 with the 9 macros
   * - ECO stage
     - ``nothing to repair``
     - ``nothing to repair``

The scan shift simulation passes on the routed netlist (16 chains, 1,772 shifts), and the floorplan
check, run on the routed database, finds all 6,789 flops in the 16 chains with their lengths.
Setup moved by 38 ps because the reorder changes every scan flop's QN load, so setup repair
started from other paths. The worst path is now in the peak detector (``above_q[0]`` to
``head_area_q[32]``); we do not count the change as a result of the reorder.

Hold buffers by cause
---------------------

The specification plans about 1,700 hold buffers at the macro inputs, each of which needs about
50 ps of hold. The rest of the 3,824 have these causes:

- 922 sit on paths from input ports (870 at D pins, 47 at SI pins, 5 at logic). The input
  budgets have a minimum delay of 0 from the mean clock arrival, so data from the pin arrives
  with the capture clock and needs its hold time plus 8 ps of uncertainty in buffers. Most are in
  front of the raw bus's stage 1 (628) and the ADC input registers (131).
- 563 sit on short register-to-register paths into D pins, mostly in the readout (the peak
  output entries, the smoothing carries and thresholds, the divider's shifted operands). We did
  not split them by clock path; the unshared derate that costs the hops applies to such paths
  wherever launch and capture sit behind different gates.
- 206 remain on scan hops between registers, which cross leaves or gates at the ends of the
  groups that the reorder keeps together.

Not checked in this run: the bench, equivalence and DRC, which run in the full sign-off of this
layout.

g900-01: first layout of the 900 MHz grade, the head's RTL unchanged
====================================================================

The grade's plan names three paths of release 1.2 that miss at 1.111 ns, and screen-01 found six
units under the cut. The question for this run was whether any of them needs an RTL change, or
whether synthesis and repair aimed at 1.111 ns make them fast enough. We ran the 1.0 flow
unchanged on the head's RTL with the grade's constraints (``make g900-final``, into
``build/scu900``), with no spare cells and the macro clock pins on their registers' leaves as in
1.0.

Synthesis at 1.111 ns gives 26,000 cells (25,968 of logic, 6,824 registers, 15.6% SLVT), against
25,303 at 1.25 ns. Its estimate (ideal clocks, wires by fan-out) is -84.6 ps at the peak moment
registers, as the 1.25 ns synthesis of the same RTL estimated -84.7 ps at 1.25 ns, so synthesis
maps for whatever period it is given and the estimate says little about the period that a layout
can reach.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Overflow
     - Area (um2)
   * - placement
     - +35.0
     - n/a
     - n/a
     - 32,300 (52%)
   * - clock tree
     - +24.4
     - +5.3
     - n/a
     - 32,633 (53%)
   * - global route
     - +22.1
     - +8.5
     - 2 edges
     - 32,741 (53%)
   * - routed and extracted
     - +34.8
     - +7.3
     - 0 router violations
     - 32,741 (53%)

The worst setup paths after extraction are in peak detection (``run_area_q`` to
``peak_moment_q[58]``, +34.8 ps) and the divider (stage 4 to 5, +37.5 ps). The counter, the
smoothing stages and the loop are not among the worst: synthesized for the shorter period they
meet it. So the grade needs no RTL change, and the counter keeps its read edges and the loop its
single cycle.

Two things were wrong with this layout:

- Sign-off's frozen table, run on it against the 1.2 layout, failed 783 pins and 780 places in the
  pin order. The floorplan's pin placer follows the netlist, so a new netlist gets other pin
  positions. The grade's floorplan now places every signal pin from a table written from the 1.2
  layout (g900-02). The rest of that sign-off run (equivalence, RTL match, LVS, grid, bench,
  coverage, placement, slack, corners, power, drop, routing, gate simulation) passed on this
  layout.
- Hold took 4,310 buffers, above release 1.2's 3,931 (the review's G4 baseline): 2,106 at macro
  inputs, 1,916 at other data inputs (1,433 in 1.0) and 1,046 behind input ports (922 in 1.0).
  Clock skew at SS read 55.1 ps against 43.6 ps in 1.0. g900-02 reads the causes and cuts the
  count.

synth-taps: cell count against the smoothing window
====================================================

The plan sizes the block at about 48,000 cells with a five-tap window, and the window may be
anything from three to nine taps after trial synthesis. We synthesized the RTL at each allowed
value with the project's script and counted cells as sign-off does (``logic_cells`` leaves out
buffers and ties, the nine macros are counted). Each run was ``make synth SMOOTH_TAPS=N
BUILD_DIR=build/flow/tapsN`` and took 8 to 12 s.

.. list-table::
   :header-rows: 1

   * - SMOOTH_TAPS
     - Cells
     - logic_cells
     - Flops
     - Cell area (um2)
     - SLVT
     - Estimated slack (ps)
   * - 3
     - 22,369
     - 22,337
     - 6,400
     - 3,422
     - 9.4%
     - -1
   * - 5
     - 22,994
     - 22,962
     - 6,464
     - 3,533
     - 10.1%
     - +6
   * - 7
     - 24,278
     - 24,246
     - 6,715
     - 3,713
     - 11.2%
     - +8
   * - 9
     - 25,141
     - 25,109
     - 6,787
     - 3,853
     - 12.0%
     - +30

The block comes out at about half the planned size at every window. Nine taps is the value nearest
48,000, and it adds 2,147 cells over five taps. Each extra pair of taps costs about 600 to
1,300 cells, almost all in the smoothing stage and the wider sums of the peak features behind it.
The slack is synthesis's own estimate of the layout at 1,250 ps, and it decides nothing at this
size of difference. The layout runs place-01 to place-03 use five taps. From flow-gates on, every
run is at nine taps, the value the block is built with.

The outline is sized from the synthesized area, so a smaller netlist also gives a smaller core
than the plan's 277 x 231 um (see place-03).

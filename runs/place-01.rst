place-01: side columns left free
================================

The first placement of the real netlist let the global placer put every register where it liked.
The plan puts the ADC input registers and raw stage 1 in the west column, and raw stage 2 and the
stream's registers in the east column, so that the raw bus crosses the bank row once, between the
two stages. The placer did otherwise. Counting the placed registers by their x position gave:

.. list-table::
   :header-rows: 1

   * - Registers
     - West column
     - Middle
     - East column
   * - raw stage 1 (``u_raw_pipe.raw_west``)
     - 0
     - 256
     - 0
   * - raw stage 2 (``u_raw_pipe.raw_out``)
     - 0
     - 256
     - 0
   * - ``u_adc_in``
     - 0
     - 207
     - 0
   * - ``u_peak_out``
     - 0
     - 604
     - 0

Nothing in the netlist holds the raw stages apart. Any place along the straight line from
``raw_in`` to ``raw_out`` gives the same wire length, and once the scan chains are stitched their
neighbours in the chains pull both stages into the channels and the strip.

We made each side column an inclusive region (``west_column``, ``east_column`` in
``flow/scu/setup.tcl``). Its registers must stay inside it, while other cells may still use it.
The scan swap rebuilds every flop, so the registers join their regions only after the swap. In
place-02 all 463 west and 860 east registers sat in their columns.

This record was made again on the final netlist, in a scratch copy of the flow with the regions
left out, so that both runs place the same cells. Setup slack was +16.6 ps here and +45.0 ps in
place-02. The worst paths of both runs lie inside the divider and the peak features, not on the raw
bus, so the difference is the placer's spread and not the regions.

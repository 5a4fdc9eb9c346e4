place-03: reference placement at SMOOTH_TAPS 5
===============================================

This is the run that ``make place`` gives on the RTL as it stands, with the side columns as regions
(place-01) and the outline at 1.2:1 (place-02). It reaches detailed placement with ideal clocks.

Outline and placement
---------------------

Synthesis gave 22,994 cells and 3,533 um2 of cell area. With 27,377 um2 of macros at 53% the
floorplan script made a core of 264.55 x 220.59 um (1.199:1) in a die of 268.87 x 224.91 um. The
side columns are 10.95 um wide and the readout strip 53.99 um high. The scan swap turned all 6,464
flops into ``SDFH``, and the stitch made 15 chains of 421 or 422 flops on ``clk`` and one of 145 on
``axi_clk``. Port buffers (799), repair (125 buffers, 33 resized cells) and 9,043 taps bring the
placed design to 31,892 um2, 55% of the core. SLVT cells are 12.1% of the placed cells, taps aside.

Timing
------

Setup is met at the slow corner with the functional constraints: 5% derates, 10% on the macros and
30 ps of uncertainty on ``clk`` (60 ps on ``axi_clk``)::

    worst slack max 34.5
    tns max 0.0

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Logic (ps)
     - Wire (ps)
   * - ``u_peak_detect.y_q`` to ``head_area_q[32]``
     - +34.5
     - 1,049
     - 34
   * - ``u_centroid_div.g_stage[8].remainder_q`` to ``g_stage[9].remainder_q[1]``
     - +50.8
     - 1,036
     - 28
   * - ``u_peak_detect.above_q`` to ``tail_weight_q[33]``
     - +54.4
     - 1,035
     - 37
   * - accumulate loop, ``rd_q`` to ``sum_q[38]``
     - +152.6
     -
     -
   * - stream outputs, ``u_peak_out`` to ``pk_tdata``
     - +288.8
     -
     -
   * - raw stage 1 to raw stage 2, across the bank row
     - +676.3
     -
     -

The logic and wire split comes from the router's own failing-path report (``placed_failing.tsv``).
The three worst paths are logic depth in the RTL. The first is the area of a peak's head, four lanes
of ``y`` masked and summed into 34 bits, which synthesis built as a long ripple of majority gates
because the clock left it room. The second is one stage of the divider. Their wires are under
40 ps, so neither the floorplan nor a flow setting limits them. The accumulate loop, which the plan
names as the main risk, has 152 ps in hand.

Early sign-off
--------------

``signoff run signoff/scu.toml --early build/flow/scu/detail_place.def`` passed lock, placement
(taps), exceptions and constrained, and failed sdc::

    fail input_delay/func: axi_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 1] ns as written at SS);
        rst_n, scan_in[0], scan_in[10] and 14 more: no [[timing.port]] gives input_ns
    fail driver/func: axi_clk, axi_rst_n, clk and 17 more: driven by BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver
    fail input_delay/shift: adc_data[0], adc_data[10], adc_data[11] and 295 more: no [[timing.port]] gives input_ns

The constraints give every port a budget, as the constrained check needs, but the limits only cover
the functional data ports. The resets, the scan ports, the clock drivers and the whole shift mode
need ``[[timing.port]]`` entries in the sign-off configuration. With such entries added to a scratch
copy of the configuration (rst_n 0.45 ns, axi_rst_n 1.0 ns, scan ports 0.45 ns and the clocks'
driver in func, and one entry for all ports in shift), the same early run passed all five checks
(SIGNOFF PARTIAL, 27,944 timed endpoints, 2 exceptions).

Not checked
-----------

Hold, clock skew and the port budgets behind the tree, routing, the grid's IR drop and DRC are not
measured at this stage. A trial of ``flow/scu/clock.tcl`` on this placement, outside the make flow,
built a ``clk`` tree of 272 to 298 ps with 25 ps of skew and an ``axi_clk`` tree of 139 to 142 ps.
Setup stayed at +24.4 ps, but hold missed by up to 151 ps at core registers fed from the AXI
domain (``u_run_ctrl.stop_q``), because the two trees are not yet balanced, and by 19 ps at the
banks' write data pins.

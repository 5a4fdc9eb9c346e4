route-05: sign-off's extraction in the flow, 2 ps of hold margin, an ECO stage, a closed south margin
======================================================================================================

route-04 repaired hold to 15 ps before and after detailed routing, because sign-off had read the
route-03 layout 4 ps worse than the router (+5.1 against +9.2 ps). That margin left 9,092 hold
buffers in 37,001 cells. This run looked for the cause of the difference first and changed four
things on the same netlist (25,089 cells from synthesis).

Correlation
-----------

We rebuilt route-04 (same ``final.def``) and ran sign-off's timing alone on it
(``signoff run --only slack``), then timed every endpoint in a session laid out like the flow's
final timing. The 20 worst hold ends at FF, side by side::

    route-04 layout, the router's extraction
    hold end at FF                                        sign-off      flow    diff
    u_peak_out.held_q[51]/SI                                +15.26    +15.45   -0.19
    u_smooth.g_stage[1].level_q[26]/SI                      +15.28    +16.16   -0.88
    g_pair[2].u_bank_pair.ram_addr[1][7]/SI                 +15.31    +16.19   -0.88
    u_centroid_div.shifted_area_q[32]/SI                    +15.38    +16.14   -0.76
    u_centroid_div.cd_width[6]/SI                           +15.40    +16.09   -0.69
    u_centroid_div.g_stage[7].quotient_q[9]/SI              +15.42    +16.10   -0.68
    u_centroid_div.g_stage[6].width_q[10]/SI                +15.44    +16.06   -0.62
    u_run_ctrl.ro_threshold[8]/SI                           +15.44    +15.91   -0.47
    u_axi_regs.rdata_q[30]/SI                               +15.45    +16.00   -0.55
    u_peak_out.g_entry[3].entry_q[81]/SI                    +15.45    +15.91   -0.46
    u_centroid_div.g_stage[2].height_q[26]/SI               +15.46    +16.59   -1.13
    g_pair[1].u_bank_pair.req_addr[3]/SI                    +15.51    +16.43   -0.92
    u_centroid_div.g_stage[3].height_q[17]/SI               +15.53    +15.87   -0.34
    u_peak_detect.tail_area_q[30]/SI                        +15.55    +16.35   -0.80
    u_peak_detect.pd_moment[50]/SI                          +15.57    +16.04   -0.47
    g_pair[1].u_bank_pair.ram_addr[1][9]/SI                 +15.57    +16.12   -0.55
    u_centroid_div.shifted_area_q[27]/SI                    +15.58    +16.08   -0.50
    u_centroid_div.g_stage[10].area_q[21]/SI                +15.58    +16.00   -0.42
    u_centroid_div.g_stage[4].height_q[29]/SI               +15.58    +16.24   -0.66
    u_centroid_div.g_stage[6].height_q[10]/SI               +15.59    +16.12   -0.53
    worst 200 ends: sign-off minus flow -1.13 to -0.03 ps; all 14622 ends: -12.72 to +23.35 ps

At the worst ends the two agree within 1.1 ps, because the 15 ps repair had put them all at its
target. Over all ends they are up to 12.7 ps apart at hold (the raw bus's stage 2 registers, the
bank request registers and the macro inputs, all behind long nets) and the 200 worst setup ends
read 3 to 29 ps better at sign-off (mean 9.7 ps). The 4 ps of route-03 came from such ends, which
the router's view left above its margin. route-03 itself was not rebuilt, so its paths were not
compared.

We then timed the same layout in a session of our own four ways: with the flow's SPEF or with
sign-off's, and with both corners loaded or the fast one alone. Sign-off's SPEF reproduced
sign-off's hold at the 200 worst ends within 0.02 ps in both sessions, and the flow's SPEF gave
the 1.1 to 12.7 ps differences in both. The cause is the extraction. The flow's extract stage used
the router's own extractor, which is another engine than OpenROAD's: it wrote the same SPEF with
and without via resistances and with and without a process corner. Sign-off extracts with
OpenROAD's extractor, with the platform's via resistances set on the cut layers (17.2 ohm on V1 to
V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 above).

A second, smaller cause showed once the SPEFs agreed. The port budgets count from the mean clock
arrival, which the constraints take from the parasitics loaded when they are read. The flow read
them before the SPEF, so the registers behind input ports read up to 2.9 ps better than at
sign-off. Reading the constraints again after the SPEF left 0.65 ps, which is what a session with
both corners loaded differs from sign-off's sessions of one corner each (0.20 ps with the fast
corner alone).

With both changes in, the flow's final timing and sign-off read the same 20 worst hold ends of the
route-06 layout (route-06 differs from route-05 only in its scan order) as follows::

    route-06 layout, the flow's final timing
    hold end at FF                                        sign-off      flow    diff
    u_raw_pipe.raw_west[220]/D                               +7.31     +7.92   -0.61
    u_axi_regs.write_data_q[15]/D                            +7.58     +7.64   -0.06
    u_raw_pipe.raw_west[148]/D                               +7.63     +8.26   -0.63
    u_centroid_div.shifted_area_q[35]/SI                     +7.65     +7.66   -0.01
    u_centroid_div.g_stage[5].area_q[8]/SI                   +8.18     +8.19   -0.01
    u_raw_pipe.raw_west[157]/D                               +8.29     +8.91   -0.62
    u_axi_regs.write_data_q[16]/D                            +8.30     +8.36   -0.06
    u_adc_in.in_data[12]/SI                                  +8.34     +8.37   -0.03
    u_peak_out.g_entry[3].entry_q[102]/SI                    +8.36     +8.36   -0.00
    u_raw_pipe.raw_west[235]/D                               +8.36     +8.96   -0.60
    u_raw_pipe.raw_west[230]/D                               +8.52     +9.14   -0.62
    u_centroid_div.g_stage[10].height_q[7]/SI                +8.53     +8.54   -0.01
    u_raw_pipe.raw_west[93]/D                                +8.58     +9.18   -0.60
    u_centroid_div.g_stage[5].quotient_q[2]/SI               +8.61     +8.61   -0.00
    u_peak_detect.pd_area[16]/SI                             +8.61     +8.61   +0.00
    u_centroid_div.g_stage[8].area_q[10]/SI                  +8.62     +8.63   -0.01
    u_peak_out.held_q[86]/SI                                 +8.68     +8.70   -0.02
    u_peak_out.g_entry[1].entry_q[27]/SI                     +8.69     +8.71   -0.02
    u_smooth.g_stage[2].carry_q[57]/SI                       +8.70     +8.73   -0.03
    u_centroid_div.g_stage[4].quotient_q[9]/SI               +8.71     +8.73   -0.02
    worst 200 ends: sign-off minus flow -0.65 to +0.03 ps; all 14622 ends: -0.79 to +22.44 ps

The registers behind input ports keep the largest difference, 0.6 ps, which is the two-corner
session. The ends that sign-off reads up to 22 ps better than the flow are mostly the output ports, whose
budgets also count from the mean clock arrival; the flow is pessimistic there, and we did not trace
it further.

Changes
-------

- Routed timing is read on parasitics from OpenROAD's extractor with the platform's via
  resistances (``flow/lib/rcx.tcl``), in the final timing and in the new ECO stage, with the
  constraints read after the SPEF.
- Hold is repaired to 2 ps before and after routing, instead of 15: the router's extraction reads
  the worst hold ends within 1.1 ps of sign-off's, and the ECO stage mends anything that still
  fails on sign-off's parasitics. The 8 ps hold uncertainty in the constraints is unchanged.
- An ECO stage after routing (``flow/lib/eco.tcl``, with the block's settings in
  ``flow/scu/eco.tcl``) extracts the routed database, mends setup, hold and electrical misses
  that remain (sizing, a hold buffer under each failing pin, incremental routing) and reports
  what it changed. Its hold target is 1 ps, for the 0.65 ps above. Run eco-01 shows its repair at
  work.
- A routing blockage on M2 to M7 covers the south margin (see below).

South margin
------------

The 133 nets that ran in the 2.16 um margin south of the core in route-04 (3.4 mm on M4, 2.0 mm
on M2, 2.0 mm on M6) were the block's own nets between the pair channels and the side columns.
The banks stand flush with the core edge and block M1 to M4, so the margin was the only M2 and M4
path under the row. The abstract's obstructions follow the drawn shapes and do not cover the
margin, so a parent router could have met those wires at our edge. We chose to keep every wire
inside the core: the floorplan puts a routing blockage on each signal layer from the die edge to
0.108 um below the core edge, which leaves the bottom rails and their vias free. Counted from the
routed segments of ``final.def``, no net runs in the margin now. Global routing still shows one
gcell edge one track over its own capacity, now at x = 117 um, y = 4 um, and the detailed router
finishes clean.

Results
-------

Sign-off's timing (``--only slack,electrical``, which passed) on each layout. Hold buffers are
counted by ``flow/lib/buffer_report.tcl``, which follows each buffer through further buffers and
inverters to the pins it serves.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-04
     - route-05
   * - setup at SS, func / shift (ps)
     - +37.2 / +7,174
     - +103.0 / +7,190
   * - hold at FF, func / shift (ps)
     - +15.3 / +15.3
     - +6.9 / +6.9
   * - hold buffers
     - 9,092 (741 um2)
     - 4,666 (393 um2)
   * - ... at macro inputs
     - 1,853
     - 2,134
   * - ... at scan inputs
     - 4,236
     - 1,056
   * - ... at data inputs
     - 2,986
     - 1,468
   * - ... elsewhere
     - 17
     - 8
   * - design area (um2), utilization
     - 33,017, 53.3%
     - 32,680, 52.7%
   * - nets in the south margin
     - 133
     - 0
   * - ECO stage
     - none
     - ``nothing to repair``

The setup gain comes with the hold buffers that are gone: in route-04 the worst setup paths
carried 30 ps hold buffers where hold-critical cones met them. The hold at FF is the SI hop of
``u_peak_out.g_entry[1].entry_q[103]``, and shift hold equals functional hold because both modes
time the same scan hops. The macro inputs take 281 buffers more than in route-04; we did not trace
why. route-04's record counted its buffers by the first pin reached (132 at macro inputs), which
left those behind repeaters out, and both columns here are counted the new way.

Not checked in this run: the bench, equivalence and DRC; they run in the full sign-off of the
final layout. The scan chains still follow route-04's order; route-06 reorders them.

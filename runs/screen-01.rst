screen-01: release 1.2 against the periods of the 900 MHz grade
===============================================================

At 900 MHz the core period falls by 139 ps and the AXI period by 278 ps. Before the grade's
first layout we listed every setup endpoint of the release 1.2 layout that the shorter periods
would break, to see where the RTL might need a change. ``make g900-screen`` runs
``checks/slack_screen.tcl`` on the 1.2 layout (``build/eco12/scu/final.odb``) with sign-off's SS
parasitics of signoff-17 and the release 1.1 constraints at 1.25 ns. An endpoint is listed when
its slack is under 278 ps on a path launched and captured by ``axi_clk`` (its port paths
included), and under 139 ps on every other path, crossings among them because they are timed at
one core period.

::

    Endpoints below the cut: 395
    unit                        clocks     ends   worst  after cut  worst endpoint
    u_run_ctrl                  clk>clk       6    35.5     -103.5  u_run_ctrl.cnt_adc_clips[31]
    u_smooth.g_stage[*]         clk>clk      40    63.7      -75.3  u_smooth.g_stage[1].level_q[107]
    u_peak_detect               clk>clk      44    64.5      -74.5  u_peak_detect.head_area_q[32]
    u_centroid_div.g_stage[*]   clk>clk     263    75.4      -63.6  u_centroid_div.g_stage[8].remainder_q[8]
    u_baseline                  clk>clk      41   105.6      -33.4  u_baseline.bl_x[68]
    g_pair[*].u_bank_pair       clk>clk       1   138.8       -0.2  g_pair[2].u_bank_pair.g_bank[0].sum_q[35]

No AXI path and no crossing falls under its cut. The three paths that the plan names are all
here: the ADC_CLIPS counter's carry, the smoothing stages and one bit of the accumulate loop.
Peak detection, the divider and the baseline join them. All of them are paths that synthesis and
repair sized for 1.25 ns, so the screen says where to look, not that the RTL is too slow. The
first layout at 900 MHz (g900-01) answers that: synthesized and repaired at 1.111 ns, every unit
meets the period without an RTL change.

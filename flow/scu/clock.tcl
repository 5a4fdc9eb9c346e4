# Hessite-SCU clock structure: clk and axi_clk from the north pins, rooted in the readout strip

# Tree cells
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# Macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well ahead of their
# registers. Each macro clock pin leaves its net for the build and then joins the leaf net of the
# nearest register that drives the macro's pins, so that launch and capture share one leaf. Only a
# register on the same clock net as the pin qualifies, which keeps the bank clocks behind their
# pair's gate. Names are given without escapes and without synthesis's tags ($_DFF_P_).
set macro_clock_peers {}
for {set pair 0} {$pair < 4} {incr pair} {
    for {set group 0} {$group < 2} {incr group} {
        lappend macro_clock_peers [list "g_pair\[$pair\].u_bank_pair.g_bank\[$group\].u_ram.u_macro" clk \
            "^g_pair\\\[$pair\\\]\\.u_bank_pair\\.ram_(ce|we|addr)\\\[$group\\\]"]
    }
}
lappend macro_clock_peers {u_noise_map.u_macro rclk {^u_run_ctrl\.map_r(en|addr)(\[|$)}}
lappend macro_clock_peers {u_noise_map.u_macro wclk {^u_axi_regs\.map_(wen|waddr|wdata)}}

# Tree balance
# The AXI registers exchange data with the core registers at one core period. The axi_clk tree
# holds 145 registers against 6,600 on clk and comes out about 150 ps earlier, which breaks hold
# into the core. A chain of buffers at the axi_clk pin delays the whole tree until its crossing
# registers meet the mean of the clk registers that they talk to.
set balanced_clock axi_clk
set reference_clock clk
set delay_buffer BUFx4_ASAP7_75t_L

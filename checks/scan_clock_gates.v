// Clock gate models for the gate-level scan run, which the Liberty models leave out

// The enable latch is open while CLK is low, and SE alone opens the gate.
`define scan_clock_gate(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg open; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      open <= ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`scan_clock_gate(ICGx1_ASAP7_75t_L)
`scan_clock_gate(ICGx2_ASAP7_75t_L)
`scan_clock_gate(ICGx2p67DC_ASAP7_75t_L)
`scan_clock_gate(ICGx3_ASAP7_75t_L)
`scan_clock_gate(ICGx4_ASAP7_75t_L)
`scan_clock_gate(ICGx4DC_ASAP7_75t_L)
`scan_clock_gate(ICGx5_ASAP7_75t_L)
`scan_clock_gate(ICGx5p33DC_ASAP7_75t_L)
`scan_clock_gate(ICGx6p67DC_ASAP7_75t_L)
`scan_clock_gate(ICGx8DC_ASAP7_75t_L)
`scan_clock_gate(ICGx1_ASAP7_75t_SL)
`scan_clock_gate(ICGx2_ASAP7_75t_SL)
`scan_clock_gate(ICGx2p67DC_ASAP7_75t_SL)
`scan_clock_gate(ICGx3_ASAP7_75t_SL)
`scan_clock_gate(ICGx4_ASAP7_75t_SL)
`scan_clock_gate(ICGx4DC_ASAP7_75t_SL)
`scan_clock_gate(ICGx5_ASAP7_75t_SL)
`scan_clock_gate(ICGx5p33DC_ASAP7_75t_SL)
`scan_clock_gate(ICGx6p67DC_ASAP7_75t_SL)
`scan_clock_gate(ICGx8DC_ASAP7_75t_SL)
`scan_clock_gate(ICGx1_ASAP7_75t_R)
`scan_clock_gate(ICGx2_ASAP7_75t_R)
`scan_clock_gate(ICGx2p67DC_ASAP7_75t_R)
`scan_clock_gate(ICGx3_ASAP7_75t_R)
`scan_clock_gate(ICGx4_ASAP7_75t_R)
`scan_clock_gate(ICGx4DC_ASAP7_75t_R)
`scan_clock_gate(ICGx5_ASAP7_75t_R)
`scan_clock_gate(ICGx5p33DC_ASAP7_75t_R)
`scan_clock_gate(ICGx6p67DC_ASAP7_75t_R)
`scan_clock_gate(ICGx8DC_ASAP7_75t_R)

`undef scan_clock_gate

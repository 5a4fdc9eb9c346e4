// Readout baseline subtraction, four lanes, saturating to 32 bits

module scu_baseline (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         ro_en,
  input  logic         ro_valid,
  input  logic         ro_first,
  input  logic         ro_last,
  input  logic [155:0] ro_sum,
  input  logic [31:0]  ro_baseline,
  input  logic [31:0]  ro_threshold,
  input  logic [38:0]  ro_offset_sum,
  output logic         bl_valid,
  output logic         bl_first,
  output logic         bl_last,
  output logic [31:0]  bl_threshold,
  output logic [127:0] bl_x
);

  logic stage_clk;

  scu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (ro_en | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Subtract and saturate
  // A step without ro_valid gives zeros, because the smoothing reads the bins past the
  // end of the spectrum from the flush step that follows ro_last.
  logic [127:0] x;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [40:0] difference;

    assign difference = {2'b00, ro_sum[39*lane +: 39]} - {2'b00, ro_offset_sum} - {9'd0, ro_baseline};

    always_comb begin
      if (!ro_valid || difference[40]) begin
        x[32*lane +: 32] = '0;
      end else if (difference[39:32] != 8'd0) begin
        x[32*lane +: 32] = '1;
      end else begin
        x[32*lane +: 32] = difference[31:0];
      end
    end
  end

  // Step control
  always_ff @(posedge stage_clk) begin
    if (core_rst) begin
      bl_valid <= 1'b0;
      bl_first <= 1'b0;
      bl_last  <= 1'b0;
    end else begin
      bl_valid <= ro_valid;
      bl_first <= ro_valid & ro_first;
      bl_last  <= ro_valid & ro_last;
    end
  end

  // Step data
  always_ff @(posedge stage_clk) begin
    bl_x         <= x;
    bl_threshold <= ro_threshold;
  end

endmodule

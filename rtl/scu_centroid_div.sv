// Centroid divider, one peak per step.
// The first stage finds the shift s that brings the area below 2^24 and shifts area and
// moment alike. Eleven radix-4 restoring stages and one radix-2 stage then divide
// 512*(M>>s) by A>>s, each radix-4 stage comparing the partial remainder with one, two and
// three times the divisor at once. The quotient is below 2^23, and the centroid is the
// quotient rounded half up by one bit.

module scu_centroid_div (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        ro_en,
  input  logic        pd_valid,
  input  logic        pd_end,
  input  logic [14:0] pd_width,
  input  logic [45:0] pd_area,
  input  logic [31:0] pd_height,
  input  logic [59:0] pd_moment,
  output logic        cd_valid,
  output logic        cd_end,
  output logic [14:0] cd_width,
  output logic [45:0] cd_area,
  output logic [31:0] cd_height,
  output logic [22:0] cd_centroid
);

  localparam int STAGES = 11;

  logic stage_clk;

  scu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (ro_en | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Normalization
  // The quotient register starts with moment bits 13:0, the dividend bits that the
  // radix-4 stages still have to bring down. The nine zeros of the factor 512 follow them.
  logic        shifted_clk;
  logic [4:0]  shift;
  logic [37:0] moment_shifted;
  logic        shifted_valid_q;
  logic        shifted_end_q;
  logic [14:0] shifted_width_q;
  logic [45:0] shifted_area_q;
  logic [31:0] shifted_height_q;
  logic [23:0] shifted_divisor_q;
  logic [23:0] shifted_remainder_q;
  logic [13:0] shifted_quotient_q;

  always_comb begin
    shift = '0;
    for (int bit_index = 24; bit_index < 46; bit_index++) begin
      if (pd_area[bit_index]) begin
        shift = 5'(bit_index - 23);
      end
    end
  end

  scu_clock_gate u_shifted_gate (
    .clk         (clk),
    .enable      ((ro_en & pd_valid) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (shifted_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (core_rst) begin
      shifted_valid_q <= 1'b0;
      shifted_end_q   <= 1'b0;
    end else begin
      shifted_valid_q <= pd_valid;
      shifted_end_q   <= pd_end;
    end
  end

  assign moment_shifted = 38'(pd_moment >> shift);

  always_ff @(posedge shifted_clk) begin
    shifted_width_q     <= pd_width;
    shifted_area_q      <= pd_area;
    shifted_height_q    <= pd_height;
    shifted_divisor_q   <= 24'(pd_area >> shift);
    shifted_remainder_q <= moment_shifted[37:14];
    shifted_quotient_q  <= moment_shifted[13:0];
  end

  // Radix-4 stages
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int IN_WIDTH  = (2 * (stage - 1) > 14) ? 2 * (stage - 1) : 14;
    localparam int OUT_WIDTH = (2 * stage > 14) ? 2 * stage : 14;

    logic                 valid_in;
    logic                 end_in;
    logic [14:0]          width_in;
    logic [45:0]          area_in;
    logic [31:0]          height_in;
    logic [23:0]          divisor_in;
    logic [23:0]          remainder_in;
    logic [IN_WIDTH-1:0]  quotient_in;

    if (stage == 1) begin : g_input
      assign valid_in     = shifted_valid_q;
      assign end_in       = shifted_end_q;
      assign width_in     = shifted_width_q;
      assign area_in      = shifted_area_q;
      assign height_in    = shifted_height_q;
      assign divisor_in   = shifted_divisor_q;
      assign remainder_in = shifted_remainder_q;
      assign quotient_in  = shifted_quotient_q;
    end else begin : g_input
      assign valid_in     = g_stage[stage-1].valid_q;
      assign end_in       = g_stage[stage-1].end_q;
      assign width_in     = g_stage[stage-1].width_q;
      assign area_in      = g_stage[stage-1].area_q;
      assign height_in    = g_stage[stage-1].height_q;
      assign divisor_in   = g_stage[stage-1].divisor_q;
      assign remainder_in = g_stage[stage-1].remainder_q;
      assign quotient_in  = g_stage[stage-1].quotient_q;
    end

    // Digit selection
    logic [1:0]           dividend_bits;
    logic [25:0]          partial;
    logic [26:0]          minus_one;
    logic [26:0]          minus_two;
    logic [26:0]          minus_three;
    logic [1:0]           digit;
    logic [23:0]          remainder;
    logic [OUT_WIDTH-1:0] quotient;

    if (stage <= 7) begin : g_bits
      assign dividend_bits = quotient_in[13:12];
      assign quotient      = {quotient_in[11:0], digit};
    end else begin : g_bits
      assign dividend_bits = 2'b00;
      assign quotient      = {quotient_in, digit};
    end

    assign partial     = {remainder_in, dividend_bits};
    assign minus_one   = {1'b0, partial} - {3'b000, divisor_in};
    assign minus_two   = {1'b0, partial} - {2'b00, divisor_in, 1'b0};
    assign minus_three = {1'b0, partial} - {3'b000, divisor_in} - {2'b00, divisor_in, 1'b0};

    // A difference that fits in 24 bits is also not negative.
    always_comb begin
      if (minus_three[26:24] == 3'b000) begin
        digit     = 2'd3;
        remainder = minus_three[23:0];
      end else if (minus_two[26:24] == 3'b000) begin
        digit     = 2'd2;
        remainder = minus_two[23:0];
      end else if (minus_one[26:24] == 3'b000) begin
        digit     = 2'd1;
        remainder = minus_one[23:0];
      end else begin
        digit     = 2'd0;
        remainder = partial[23:0];
      end
    end

    // Stage registers
    logic                 data_clk;
    logic                 valid_q;
    logic                 end_q;
    logic [14:0]          width_q;
    logic [45:0]          area_q;
    logic [31:0]          height_q;
    logic [23:0]          divisor_q;
    logic [23:0]          remainder_q;
    logic [OUT_WIDTH-1:0] quotient_q;

    scu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((ro_en & valid_in) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (core_rst) begin
        valid_q <= 1'b0;
        end_q   <= 1'b0;
      end else begin
        valid_q <= valid_in;
        end_q   <= end_in;
      end
    end

    always_ff @(posedge data_clk) begin
      width_q     <= width_in;
      area_q      <= area_in;
      height_q    <= height_in;
      divisor_q   <= divisor_in;
      remainder_q <= remainder;
      quotient_q  <= quotient;
    end
  end

  // Last quotient bit
  logic        last_clk;
  logic        last_bit;
  logic [22:0] quotient_q;

  assign last_bit = {g_stage[STAGES].remainder_q, 1'b0} >= {1'b0, g_stage[STAGES].divisor_q};

  scu_clock_gate u_last_gate (
    .clk         (clk),
    .enable      ((ro_en & g_stage[STAGES].valid_q) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (core_rst) begin
      cd_valid <= 1'b0;
      cd_end   <= 1'b0;
    end else begin
      cd_valid <= g_stage[STAGES].valid_q;
      cd_end   <= g_stage[STAGES].end_q;
    end
  end

  always_ff @(posedge last_clk) begin
    cd_width   <= g_stage[STAGES].width_q;
    cd_area    <= g_stage[STAGES].area_q;
    cd_height  <= g_stage[STAGES].height_q;
    quotient_q <= {g_stage[STAGES].quotient_q, last_bit};
  end

  // Rounding
  assign cd_centroid = {1'b0, quotient_q[22:1]} + 23'(quotient_q[0]);

endmodule

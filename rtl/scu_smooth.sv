// Binomial smoothing of the readout stream, four bins per step.
// The window of n taps is built as a cascade of n-1 pair sums [1 1]. Each register stage
// takes four of them at once as [1 4 6 4 1], and a last pair as [1 2 1] when n-1 is not a
// multiple of four, borrowing as many lanes of the step before, which read as zero at the
// first step. The output lags by h = (n-1)/2 bins, so lanes below h carry bins of the
// previous step and take that step's threshold and valid bit.

module scu_smooth #(
  parameter int SMOOTH_TAPS = 5
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         ro_en,
  input  logic         bl_valid,
  input  logic         bl_first,
  input  logic         bl_last,
  input  logic [31:0]  bl_threshold,
  input  logic [127:0] bl_x,
  output logic [127:0] sm_y,
  output logic [127:0] sm_threshold,
  output logic [3:0]   sm_bin_valid,
  output logic         sm_first,
  output logic         sm_end
);

  localparam int HALF   = (SMOOTH_TAPS - 1) / 2;
  localparam int STAGES = (2 * HALF + 3) / 4;

  logic stage_clk;

  scu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (ro_en | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Pair-sum cascade

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int LEVELS_BEFORE = 4 * (stage - 1);
    localparam int LEVELS        = (2 * HALF - LEVELS_BEFORE >= 4) ? 4 : 2;
    localparam int IN_WIDTH      = 32 + LEVELS_BEFORE;
    localparam int SUM_WIDTH     = IN_WIDTH + LEVELS;
    localparam int OUT_WIDTH     = (stage == STAGES) ? 32 : SUM_WIDTH;

    logic [4*IN_WIDTH-1:0]          level_in;
    logic                           first_in;
    logic                           valid_in;
    logic                           last_in;
    logic [31:0]                    threshold_in;
    logic [LEVELS*IN_WIDTH-1:0]     carry_q;
    logic [LEVELS*IN_WIDTH-1:0]     carry;
    logic [(4+LEVELS)*IN_WIDTH-1:0] window;
    logic [4*OUT_WIDTH-1:0]         level_next;
    logic [4*OUT_WIDTH-1:0]         level_q;
    logic                           valid_q;
    logic                           first_q;
    logic                           last_q;
    logic [31:0]                    threshold_q;

    if (stage == 1) begin : g_input
      assign level_in     = bl_x;
      assign valid_in     = bl_valid;
      assign first_in     = bl_first;
      assign last_in      = bl_last;
      assign threshold_in = bl_threshold;
    end else begin : g_input
      assign level_in     = g_stage[stage-1].level_q;
      assign valid_in     = g_stage[stage-1].valid_q;
      assign first_in     = g_stage[stage-1].first_q;
      assign last_in      = g_stage[stage-1].last_q;
      assign threshold_in = g_stage[stage-1].threshold_q;
    end

    // Bins before bin 0 read as zero
    assign carry  = first_in ? '0 : carry_q;
    assign window = {level_in, carry};

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [SUM_WIDTH-1:0] sum;
      logic [SUM_WIDTH-1:0] tap [LEVELS+1];

      for (genvar offset = 0; offset <= LEVELS; offset++) begin : g_tap
        assign tap[offset] = SUM_WIDTH'(window[IN_WIDTH*(lane+offset) +: IN_WIDTH]);
      end

      // Weight 6 goes in as 4 + 2 so that the stage is one carry-save tree
      if (LEVELS == 2) begin : g_sum
        assign sum = tap[0] + (tap[1] << 1) + tap[2];
      end else begin : g_sum
        assign sum = tap[0] + (tap[1] << 2) + (tap[2] << 2) + (tap[2] << 1) + (tap[3] << 2) + tap[4];
      end
      assign level_next[OUT_WIDTH*lane +: OUT_WIDTH] = OUT_WIDTH'(sum >> (SUM_WIDTH - OUT_WIDTH));
    end

    always_ff @(posedge stage_clk) begin
      if (core_rst) begin
        valid_q <= 1'b0;
        first_q <= 1'b0;
        last_q  <= 1'b0;
      end else begin
        valid_q <= valid_in;
        first_q <= first_in;
        last_q  <= last_in;
      end
    end

    always_ff @(posedge stage_clk) begin
      level_q     <= level_next;
      carry_q     <= level_in[4*IN_WIDTH-1 -: LEVELS*IN_WIDTH];
      threshold_q <= threshold_in;
    end
  end

  // Previous step
  logic        previous_valid;
  logic        previous_last;
  logic        flush_q;
  logic [31:0] previous_threshold;

  always_ff @(posedge stage_clk) begin
    if (core_rst) begin
      previous_valid <= 1'b0;
      previous_last  <= 1'b0;
      flush_q        <= 1'b0;
    end else begin
      previous_valid <= g_stage[STAGES].valid_q;
      previous_last  <= g_stage[STAGES].last_q;
      flush_q        <= previous_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    previous_threshold <= g_stage[STAGES].threshold_q;
  end

  // Bin-aligned output
  // The step after the flush step is the first one that holds no bin of the spectrum for
  // any n, so it marks the end.
  assign sm_y     = g_stage[STAGES].level_q;
  assign sm_first = g_stage[STAGES].first_q;
  assign sm_end   = flush_q;

  for (genvar lane = 0; lane < 4; lane++) begin : g_output_lane
    if (lane < HALF) begin : g_previous
      assign sm_bin_valid[lane]            = previous_valid & ~g_stage[STAGES].first_q;
      assign sm_threshold[32*lane +: 32]   = previous_threshold;
    end else begin : g_current
      assign sm_bin_valid[lane]            = g_stage[STAGES].valid_q;
      assign sm_threshold[32*lane +: 32]   = g_stage[STAGES].threshold_q;
    end
  end

endmodule

// Threshold compare, run detection and peak features.
// Each step brings four bins in order. The leading bins above threshold extend the open run,
// the first bin below ends it, and the bins above at the end of the step open the next run,
// which is a peak if it ends with four or more bins. We keep the moment as
// K = sum(k*y) - 4*sum(V), with k the lane and V the run's area at the start of each step it
// spans, so that one multiply at the end gives M = (4*J - h)*A + K for a run ending in step J.

module scu_peak_detect #(
  parameter int SMOOTH_TAPS = 5
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         ro_en,
  input  logic [127:0] sm_y,
  input  logic [127:0] sm_threshold,
  input  logic [3:0]   sm_bin_valid,
  input  logic         sm_first,
  input  logic         sm_end,
  output logic         pd_valid,
  output logic         pd_end,
  output logic [14:0]  pd_width,
  output logic [45:0]  pd_area,
  output logic [31:0]  pd_height,
  output logic [59:0]  pd_moment
);

  localparam int HALF = (SMOOTH_TAPS - 1) / 2;
  localparam logic [1:0] LANE_OFFSET = 2'(4 - HALF);

  logic stage_clk;

  scu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (ro_en | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Compare
  logic [3:0]   above;
  logic [5:0]   order;
  logic [3:0]   above_q;
  logic [5:0]   order_q;
  logic [127:0] y_q;
  logic         first_compare_q;
  logic         end_compare_q;

  for (genvar lane = 0; lane < 4; lane++) begin : g_above
    assign above[lane] = sm_bin_valid[lane] & (sm_y[32*lane +: 32] > sm_threshold[32*lane +: 32]);
  end

  // Pairwise order, y0>=y1, y0>=y2, y0>=y3, y1>=y2, y1>=y3, y2>=y3
  assign order[0] = sm_y[31:0]   >= sm_y[63:32];
  assign order[1] = sm_y[31:0]   >= sm_y[95:64];
  assign order[2] = sm_y[31:0]   >= sm_y[127:96];
  assign order[3] = sm_y[63:32]  >= sm_y[95:64];
  assign order[4] = sm_y[63:32]  >= sm_y[127:96];
  assign order[5] = sm_y[95:64]  >= sm_y[127:96];

  always_ff @(posedge stage_clk) begin
    if (core_rst) begin
      above_q         <= '0;
      first_compare_q <= 1'b0;
      end_compare_q   <= 1'b0;
    end else begin
      above_q         <= above;
      first_compare_q <= sm_first;
      end_compare_q   <= sm_end;
    end
  end

  always_ff @(posedge stage_clk) begin
    order_q <= order;
    y_q     <= sm_y;
  end

  // Head and tail masks
  logic [3:0] head;
  logic [3:0] tail;
  logic       ended;

  assign head[0] = above_q[0];
  assign head[1] = head[0] & above_q[1];
  assign head[2] = head[1] & above_q[2];
  assign head[3] = head[2] & above_q[3];
  assign ended   = ~head[3];

  assign tail[3] = ended & above_q[3];
  assign tail[2] = tail[3] & above_q[2];
  assign tail[1] = tail[2] & above_q[1];
  assign tail[0] = tail[1] & above_q[0];

  // Sums over a mask
  function automatic logic [33:0] area_of(input logic [3:0] mask, input logic [127:0] y);
    logic [33:0] total;
    total = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        total = total + 34'(y[32*lane +: 32]);
      end
    end
    return total;
  endfunction

  function automatic logic [34:0] weight_of(input logic [3:0] mask, input logic [127:0] y);
    logic [34:0] total;
    total = '0;
    for (int lane = 1; lane < 4; lane++) begin
      if (mask[lane]) begin
        total = total + 35'(y[32*lane +: 32]) * 35'(lane);
      end
    end
    return total;
  endfunction

  // Largest value over a mask, the lowest lane on a tie
  function automatic logic [31:0] height_of(input logic [3:0] mask, input logic [127:0] y,
                                            input logic [5:0] ordered);
    logic [3:0]  winner;
    logic [31:0] result;
    logic        ge [4][4];
    ge[0][1] = ordered[0];
    ge[0][2] = ordered[1];
    ge[0][3] = ordered[2];
    ge[1][2] = ordered[3];
    ge[1][3] = ordered[4];
    ge[2][3] = ordered[5];
    for (int lane = 0; lane < 4; lane++) begin
      winner[lane] = mask[lane];
      for (int other = 0; other < lane; other++) begin
        winner[lane] = winner[lane] & ~(mask[other] & ge[other][lane]);
      end
      for (int other = lane + 1; other < 4; other++) begin
        winner[lane] = winner[lane] & ~(mask[other] & ~ge[lane][other]);
      end
    end
    result = '0;
    for (int lane = 0; lane < 4; lane++) begin
      result = result | ({32{winner[lane]}} & y[32*lane +: 32]);
    end
    return result;
  endfunction

  // Head and tail parts
  logic        ended_q;
  logic [2:0]  head_count_q;
  logic [1:0]  tail_count_q;
  logic [33:0] head_area_q;
  logic [33:0] tail_area_q;
  logic [34:0] head_weight_q;
  logic [34:0] tail_weight_q;
  logic [31:0] head_height_q;
  logic [31:0] tail_height_q;
  logic        first_part_q;
  logic        end_part_q;

  always_ff @(posedge stage_clk) begin
    if (core_rst) begin
      ended_q      <= 1'b0;
      head_count_q <= '0;
      tail_count_q <= '0;
      first_part_q <= 1'b0;
      end_part_q   <= 1'b0;
    end else begin
      ended_q      <= ended;
      head_count_q <= 3'(head[0]) + 3'(head[1]) + 3'(head[2]) + 3'(head[3]);
      // The tail never holds lane 0, because a step with four bins above does not end the run.
      tail_count_q <= 2'(tail[1]) + 2'(tail[2]) + 2'(tail[3]);
      first_part_q <= first_compare_q;
      end_part_q   <= end_compare_q;
    end
  end

  always_ff @(posedge stage_clk) begin
    head_area_q   <= area_of(head, y_q);
    tail_area_q   <= area_of(tail, y_q);
    head_weight_q <= weight_of(head, y_q);
    tail_weight_q <= weight_of(tail, y_q);
    head_height_q <= height_of(head, y_q, order_q);
    tail_height_q <= height_of(tail, y_q, order_q);
  end

  // Open run
  // The data registers of the run have no reset. A run only grows from a step that ended
  // the one before, which reloads them from the tail, and the first step of a spectrum
  // always ends the run because its low lanes are not valid.
  logic [14:0] run_width_q;
  logic [45:0] run_area_q;
  logic [31:0] run_height_q;
  logic [59:0] run_moment_q;
  logic [12:0] step_q;

  logic [14:0] width_sum;
  logic [45:0] area_sum;
  logic [31:0] height_sum;
  logic [59:0] moment_sum;
  logic [12:0] step;
  logic        peak_found;

  assign width_sum  = run_width_q + 15'(head_count_q);
  assign area_sum   = run_area_q + 46'(head_area_q);
  assign height_sum = (head_height_q > run_height_q) ? head_height_q : run_height_q;
  assign moment_sum = run_moment_q - 60'({run_area_q, 2'b00}) + 60'(head_weight_q);
  assign step       = first_part_q ? '1 : step_q + 13'd1;
  assign peak_found = ended_q & (width_sum >= 15'd4);

  always_ff @(posedge stage_clk) begin
    if (core_rst) begin
      run_width_q <= '0;
    end else if (ended_q) begin
      run_width_q <= 15'(tail_count_q);
    end else begin
      run_width_q <= width_sum;
    end
  end

  always_ff @(posedge stage_clk) begin
    step_q <= step;
    if (ended_q) begin
      run_area_q   <= 46'(tail_area_q);
      run_height_q <= tail_height_q;
      run_moment_q <= 60'(tail_weight_q);
    end else begin
      run_area_q   <= area_sum;
      run_height_q <= height_sum;
      run_moment_q <= moment_sum;
    end
  end

  // Peak capture
  logic        peak_clk;
  logic        peak_q;
  logic        end_peak_q;
  logic [14:0] peak_width_q;
  logic [45:0] peak_area_q;
  logic [31:0] peak_height_q;
  logic [59:0] peak_moment_q;
  logic [12:0] peak_step_q;

  scu_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      ((ro_en & peak_found) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (core_rst) begin
      peak_q     <= 1'b0;
      end_peak_q <= 1'b0;
    end else begin
      peak_q     <= peak_found;
      end_peak_q <= end_part_q;
    end
  end

  always_ff @(posedge peak_clk) begin
    peak_width_q  <= width_sum;
    peak_area_q   <= area_sum;
    peak_height_q <= height_sum;
    peak_moment_q <= moment_sum;
    peak_step_q   <= step;
  end

  // Moment
  // Only the low 60 bits are kept. M is below 2^60, so the wrap of K cancels.
  logic        output_clk;
  logic [14:0] end_bin;
  logic [59:0] moment;

  assign end_bin = {peak_step_q, LANE_OFFSET};
  assign moment  = 60'(peak_area_q) * 60'(end_bin) + peak_moment_q;

  scu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((ro_en & peak_q) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (core_rst) begin
      pd_valid <= 1'b0;
      pd_end   <= 1'b0;
    end else begin
      pd_valid <= peak_q;
      pd_end   <= end_peak_q;
    end
  end

  always_ff @(posedge output_clk) begin
    pd_width  <= peak_width_q;
    pd_area   <= peak_area_q;
    pd_height <= peak_height_q;
    pd_moment <= moment;
  end

endmodule

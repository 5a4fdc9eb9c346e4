// ADC input registers, record framing and parity alignment.
// Every strobe ends the open record, and we start a new summed record unless the run is not taking
// records (ignored) or the strobe came an odd number of cycles into the window of the last accepted
// strobe (record dropped). Any strobe inside that window is a framing error, and one that ends an
// open record marks the spectrum as holding a short record. A record whose first cycle would land on
// a group B edge goes through one extra register, and that choice only changes at an accepted
// strobe, where any earlier record has already left both paths.
module scu_adc_in (
  input  logic        clk,
  input  logic        core_rst,

  input  logic [39:0] adc_data,
  input  logic        adc_start,

  input  logic        phase,
  input  logic        accept_run,
  input  logic        final_next,
  input  logic [10:0] last_address,

  output logic        acc_valid,
  output logic        acc_odd,
  output logic [10:0] acc_addr,
  output logic [39:0] acc_data,
  output logic [2:0]  acc_clips,

  output logic        strobe_summed,
  output logic        strobe_framing,
  output logic        strobe_ignored,
  output logic        record_truncated,
  output logic        record_short,
  output logic        record_open,
  output logic        run_full
);

  // input registers
  logic [39:0] in_data;
  logic        in_start;

  // record stage, valid while record_open
  logic [11:0] record_cycle;
  logic [39:0] record_data;
  logic        in_window;

  // extra register for records on the other parity
  logic        late_valid;
  logic [11:0] late_cycle;
  logic [39:0] late_data;
  logic        align_late;

  logic        accepting;
  logic        early;
  logic        dropped;
  logic        cut_short;
  logic        accepted;
  logic        ignored;
  logic        truncated;
  logic        window_end;
  logic        counting;

  always_ff @(posedge clk) begin
    in_data <= adc_data;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      in_start <= 1'b0;
    else
      in_start <= adc_start;
  end

  // strobe classification
  assign accepting = accept_run & ~run_full;
  assign early = in_start & accepting & in_window;
  assign dropped = early & ~record_cycle[0];
  assign accepted = in_start & accepting & ~dropped;
  assign ignored = in_start & ~accepting;
  assign cut_short = in_start & record_open & in_window;
  assign truncated = ~in_start & record_open & ~in_window;

  // in_window means the cycle count is at most 2*LENGTH-2, so the next cycle still belongs to the window
  assign window_end = (record_cycle[11:1] == last_address) & ~record_cycle[0];
  assign counting = in_window | record_open;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      record_cycle <= 12'd0;
      in_window <= 1'b0;
      record_open <= 1'b0;
      run_full <= 1'b0;
      align_late <= 1'b0;
      strobe_summed <= 1'b0;
      strobe_framing <= 1'b0;
      strobe_ignored <= 1'b0;
      record_truncated <= 1'b0;
      record_short <= 1'b0;
    end else begin
      // A record open at STOP keeps its window and runs to its end.
      in_window <= accepted | ((accept_run | record_open) & in_window & ~window_end);
      record_open <= accepted | (~in_start & record_open & in_window);
      run_full <= accept_run & (run_full | (accepted & final_next));
      strobe_summed <= accepted;
      strobe_framing <= early;
      strobe_ignored <= ignored;
      record_truncated <= truncated;
      record_short <= cut_short;

      if (accepted)
        record_cycle <= 12'd0;
      else if (counting)
        record_cycle <= record_cycle + 12'd1;

      // cycle 0 leaves the record stage on the next edge, which must be even
      if (accepted)
        align_late <= ~phase;
    end
  end

  always_ff @(posedge clk) begin
    record_data <= in_data;
    late_cycle <= record_cycle;
    late_data <= record_data;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      late_valid <= 1'b0;
    else
      late_valid <= record_open;
  end

  // lane stream to the bank pairs
  always_ff @(posedge clk) begin
    if (core_rst)
      acc_valid <= 1'b0;
    else
      acc_valid <= align_late ? late_valid : record_open;
  end

  always_ff @(posedge clk) begin
    acc_odd <= align_late ? late_cycle[0] : record_cycle[0];
    acc_addr <= align_late ? late_cycle[11:1] : record_cycle[11:1];
    acc_data <= align_late ? late_data : record_data;
  end

  // clipped samples of the summed stream, one edge behind it
  logic [2:0] lane_clips;

  always_comb begin
    lane_clips = 3'd0;
    for (int lane = 0; lane < 4; lane++)
      if (acc_data[10*lane +: 10] == 10'h000 || acc_data[10*lane +: 10] == 10'h3FF)
        lane_clips = lane_clips + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      acc_clips <= 3'd0;
    else
      acc_clips <= acc_valid ? lane_clips : 3'd0;
  end

endmodule

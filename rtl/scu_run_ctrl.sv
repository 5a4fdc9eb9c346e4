// Run control: the run states, the commands from the register side, the record counters and the bank sweep.
// The sweep serves both the clear after reset and the readout, and uses the summing schedule with a zero
// written back. During readout a bank reads only on an edge where ro_en is high, and ro_en changes only on
// group A read edges, so a pause lasts whole pairs of edges. The two rd_q of a pair hold the reads in
// flight, and the readout registers take a step two enabled edges after its read.
module scu_run_ctrl (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        cmd_start,
  input  logic        cmd_stop,
  input  logic [29:0] cfg_record_count,
  input  logic [11:0] cfg_length,
  input  logic [9:0]  cfg_offset,
  input  logic        map_lock_ack,
  output logic        map_lock,

  input  logic        strobe_summed,
  input  logic        strobe_framing,
  input  logic        record_short,
  input  logic        strobe_ignored,
  input  logic        record_truncated,
  input  logic        record_open,
  input  logic        run_full,
  input  logic [2:0]  acc_clips,
  output logic        phase,
  output logic        accept_run,
  output logic        final_next,
  output logic [10:0] last_address,

  output logic        bank_clock_on,
  output logic        sweep_load,
  output logic        sweep_read,
  output logic        sweep_odd,
  output logic [10:0] sweep_addr,

  output logic        map_ren,
  output logic [6:0]  map_raddr,
  input  logic [63:0] map_rdata,

  output logic        ro_en,
  output logic        ro_valid,
  output logic        ro_first,
  output logic        ro_last,
  output logic [31:0] ro_baseline,
  output logic [31:0] ro_threshold,
  output logic [38:0] ro_offset_sum,
  input  logic        ro_room,
  input  logic        ro_busy,
  input  logic        peak_sent,

  output logic [2:0]  core_state,
  output logic        st_done,
  output logic        st_no_peaks,
  output logic        st_framing,
  output logic        st_short,
  output logic        st_stopped,
  output logic        st_clipped,
  output logic [29:0] cnt_records_summed,
  output logic [31:0] cnt_framing,
  output logic [31:0] cnt_ignored,
  output logic [31:0] cnt_truncated,
  output logic [31:0] cnt_peaks,
  output logic [31:0] cnt_adc_clips
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CLEARING = 3'd1;
  localparam logic [2:0] SUMMING = 3'd2;
  localparam logic [2:0] DRAINING = 3'd3;
  localparam logic [2:0] READOUT = 3'd4;

  // Covers the last summing or sweep request from the record stage to its write, plus the cycle that
  // returns the macro enables to low.
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  logic        start_q;
  logic        start_seen;
  logic        stop_q;
  logic        stop_seen;
  logic        start_cmd;
  logic        stop_cmd;

  logic [2:0]  state_next;
  logic        stop_taken;
  logic        stop_next;
  logic [29:0] records_left;
  logic [9:0]  offset_run;
  logic [2:0]  drain_count;
  logic        drained;
  logic        summing_done;
  logic        lock_granted;
  logic        readout_end;
  logic        clear_end;

  logic [12:0] sweep_step;
  logic        sweep_active;
  logic        enable_next;
  logic        read_issue;
  logic        read_first;
  logic        read_last;
  logic        tag1_valid;
  logic        tag1_first;
  logic        tag1_last;
  logic        tag2_valid;
  logic        tag2_first;
  logic        tag2_last;
  logic        map_landed;
  logic [63:0] map_q;
  logic        last_taken;
  logic [1:0]  tail_wait;
  logic        map_clk;

  // command edges
  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_q <= 1'b1;
      start_seen <= 1'b1;
      stop_q <= 1'b1;
      stop_seen <= 1'b1;
    end else begin
      start_q <= cmd_start;
      start_seen <= start_q;
      stop_q <= cmd_stop;
      stop_seen <= stop_q;
    end
  end

  assign start_cmd = start_q & ~start_seen;
  assign stop_cmd = stop_q & ~stop_seen;

  // run state
  assign summing_done = (run_full | stop_taken) & ~record_open;
  assign drained = (drain_count == 3'd0);
  assign lock_granted = map_lock & map_lock_ack;
  assign clear_end = sweep_step[12] & drained;
  assign readout_end = last_taken & (tail_wait == 2'd0) & ~ro_busy;

  always_comb begin
    state_next = core_state;
    case (core_state)
      IDLE:
        if (start_cmd)
          state_next = SUMMING;
      CLEARING:
        if (clear_end)
          state_next = IDLE;
      SUMMING:
        if (summing_done)
          state_next = DRAINING;
      DRAINING:
        if (lock_granted)
          state_next = READOUT;
      READOUT:
        if (readout_end)
          state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
  end

  assign stop_next = (core_state == SUMMING) & (stop_taken | stop_cmd);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_state <= CLEARING;
      stop_taken <= 1'b0;
      accept_run <= 1'b0;
      bank_clock_on <= 1'b1;
      phase <= 1'b0;
    end else begin
      core_state <= state_next;
      stop_taken <= stop_next;
      accept_run <= (state_next == SUMMING) & ~stop_next;
      bank_clock_on <= (state_next != IDLE);
      phase <= ~phase;
    end
  end

  // Count down after summing or the clear sweep, so that the last write has landed before we move on.
  always_ff @(posedge clk) begin
    if (core_rst)
      drain_count <= DRAIN_CYCLES;
    else if ((core_state == SUMMING) | ((core_state == CLEARING) & ~sweep_step[12]))
      drain_count <= DRAIN_CYCLES;
    else if (~drained)
      drain_count <= drain_count - 3'd1;
  end

  // Raise the lock only once the previous acknowledge has dropped, then wait for the new one.
  always_ff @(posedge clk) begin
    if (core_rst)
      map_lock <= 1'b0;
    else if (readout_end)
      map_lock <= 1'b0;
    else if ((core_state == DRAINING) & drained & ~map_lock_ack)
      map_lock <= 1'b1;
  end

  // run parameters
  always_ff @(posedge clk) begin
    if (core_rst) begin
      records_left <= 30'd0;
      final_next <= 1'b0;
    end else if ((core_state == IDLE) & start_cmd) begin
      records_left <= cfg_record_count;
      final_next <= (cfg_record_count == 30'd1);
    end else if (strobe_summed) begin
      records_left <= records_left - 30'd1;
      final_next <= (records_left == 30'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      last_address <= 11'd2047;
    else if ((core_state == IDLE) & start_cmd)
      last_address <= 11'(cfg_length - 12'd1);
  end

  always_ff @(posedge clk) begin
    if ((core_state == IDLE) & start_cmd)
      offset_run <= cfg_offset;
  end

  always_ff @(posedge clk) begin
    if (core_rst | ((core_state == IDLE) & start_cmd))
      ro_offset_sum <= 39'd0;
    else if (strobe_summed)
      ro_offset_sum <= ro_offset_sum + {29'd0, offset_run};
  end

  // counters and status
  always_ff @(posedge clk) begin
    if (core_rst | ((core_state == IDLE) & start_cmd)) begin
      cnt_records_summed <= 30'd0;
      cnt_framing <= 32'd0;
      cnt_ignored <= 32'd0;
      cnt_truncated <= 32'd0;
      cnt_peaks <= 32'd0;
      cnt_adc_clips <= 32'd0;
      st_done <= 1'b0;
      st_no_peaks <= 1'b0;
      st_framing <= 1'b0;
      st_short <= 1'b0;
      st_stopped <= 1'b0;
      st_clipped <= 1'b0;
    end else begin
      if (strobe_summed)
        cnt_records_summed <= cnt_records_summed + 30'd1;
      if (strobe_framing)
        cnt_framing <= cnt_framing + 32'd1;
      if (strobe_ignored)
        cnt_ignored <= cnt_ignored + 32'd1;
      if (record_truncated)
        cnt_truncated <= cnt_truncated + 32'd1;
      if (peak_sent)
        cnt_peaks <= cnt_peaks + 32'd1;
      cnt_adc_clips <= cnt_adc_clips + {29'd0, acc_clips};
      if (strobe_framing)
        st_framing <= 1'b1;
      if (record_short)
        st_short <= 1'b1;
      if ((core_state == SUMMING) & stop_cmd)
        st_stopped <= 1'b1;
      if (acc_clips != 3'd0)
        st_clipped <= 1'b1;
      if (readout_end) begin
        st_done <= 1'b1;
        st_no_peaks <= (cnt_peaks == 32'd0) & ~peak_sent;
      end
    end
  end

  // The enable for the coming edge. It may change only on an even edge, and a read is issued for an edge
  // on which it will be high. Note that the B reads therefore depend on ro_room within the cycle.
  assign enable_next = phase ? ro_en : ((core_state == READOUT) & ro_room);
  assign sweep_active = ((core_state == CLEARING) | ((core_state == READOUT) & enable_next)) & ~sweep_step[12];
  assign sweep_load = sweep_active & (sweep_step[0] == ~phase);
  assign sweep_read = (core_state == READOUT);
  assign sweep_odd = sweep_step[0];
  assign sweep_addr = sweep_step[11:1];

  always_ff @(posedge clk) begin
    if (core_rst)
      ro_en <= 1'b0;
    else
      ro_en <= enable_next;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      sweep_step <= 13'd0;
    else if (lock_granted & (core_state == DRAINING))
      sweep_step <= 13'd0;
    else if (sweep_load)
      sweep_step <= sweep_step + 13'd1;
  end

  // noise map read with every group A read of the readout
  always_ff @(posedge clk) begin
    if (core_rst) begin
      map_ren <= 1'b0;
      map_landed <= 1'b0;
      read_issue <= 1'b0;
    end else begin
      map_ren <= sweep_load & sweep_read & ~sweep_step[0];
      map_landed <= map_ren;
      read_issue <= sweep_load & sweep_read;
    end
  end

  always_ff @(posedge clk) begin
    map_raddr <= sweep_step[11:5];
    read_first <= (sweep_step[11:0] == 12'd0);
    read_last <= (sweep_step[11:0] == 12'hfff);
  end

  always_ff @(posedge clk) begin
    if (map_landed)
      map_q <= map_rdata;
  end

  // step tags, moving on enabled edges only
  always_ff @(posedge clk) begin
    if (core_rst | (core_state != READOUT)) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      ro_valid <= 1'b0;
      ro_first <= 1'b0;
      ro_last <= 1'b0;
    end else if (ro_en) begin
      tag1_valid <= read_issue;
      tag2_valid <= tag1_valid;
      ro_valid <= tag2_valid;
      ro_first <= tag2_valid & tag2_first;
      ro_last <= tag2_valid & tag2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (ro_en) begin
      tag1_first <= read_first;
      tag1_last <= read_last;
      tag2_first <= tag1_first;
      tag2_last <= tag1_last;
    end
  end

  // Segment words load on even enabled edges only, with the group A step, and hold through its B partner.
  scu_clock_gate u_map_gate (
    .clk         (clk),
    .enable      ((ro_en & ~phase) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    ro_baseline <= map_q[31:0];
    ro_threshold <= map_q[63:32];
  end

  // readout end, once the last step is taken and nothing is left behind
  always_ff @(posedge clk) begin
    if (core_rst | (core_state != READOUT)) begin
      last_taken <= 1'b0;
      tail_wait <= 2'd2;
    end else begin
      if (ro_en & ro_valid & ro_last)
        last_taken <= 1'b1;
      if (last_taken & (tail_wait != 2'd0))
        tail_wait <= tail_wait - 2'd1;
    end
  end

endmodule

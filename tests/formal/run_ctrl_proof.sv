// Properties of the run controller from any state: ADC_CLIPS, STATUS.CLIPPED and the lock grant
module run_ctrl_proof (
  input logic        clk,
  input logic        core_rst,
  input logic        cmd_start,
  input logic        cmd_stop,
  input logic [29:0] cfg_record_count,
  input logic [11:0] cfg_length,
  input logic [9:0]  cfg_offset,
  input logic        map_lock_ack,
  input logic        strobe_summed,
  input logic        strobe_framing,
  input logic        record_short,
  input logic        strobe_ignored,
  input logic        record_truncated,
  input logic        record_open,
  input logic        run_full,
  input logic [2:0]  acc_clips,
  input logic [63:0] map_rdata,
  input logic        ro_room,
  input logic        ro_busy,
  input logic        peak_sent
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SUMMING = 3'd2;
  localparam logic [2:0] DRAINING = 3'd3;

  logic        map_lock;
  logic [2:0]  core_state;
  logic        st_clipped;
  logic [31:0] cnt_adc_clips;

  scu_run_ctrl dut (
    .clk                (clk),
    .core_rst           (core_rst),
    .scan_en            (1'b0),
    .cmd_start          (cmd_start),
    .cmd_stop           (cmd_stop),
    .cfg_record_count   (cfg_record_count),
    .cfg_length         (cfg_length),
    .cfg_offset         (cfg_offset),
    .map_lock_ack       (map_lock_ack),
    .map_lock           (map_lock),
    .strobe_summed      (strobe_summed),
    .strobe_framing     (strobe_framing),
    .record_short       (record_short),
    .strobe_ignored     (strobe_ignored),
    .record_truncated   (record_truncated),
    .record_open        (record_open),
    .run_full           (run_full),
    .acc_clips          (acc_clips),
    .phase              (),
    .accept_run         (),
    .final_next         (),
    .last_address       (),
    .bank_clock_on      (),
    .sweep_load         (),
    .sweep_read         (),
    .sweep_odd          (),
    .sweep_addr         (),
    .map_ren            (),
    .map_raddr          (),
    .map_rdata          (map_rdata),
    .ro_en              (),
    .ro_valid           (),
    .ro_first           (),
    .ro_last            (),
    .ro_baseline        (),
    .ro_threshold       (),
    .ro_offset_sum      (),
    .ro_room            (ro_room),
    .ro_busy            (ro_busy),
    .peak_sent          (peak_sent),
    .core_state         (core_state),
    .st_done            (),
    .st_no_peaks        (),
    .st_framing         (),
    .st_short           (),
    .st_stopped         (),
    .st_clipped         (st_clipped),
    .cnt_records_summed (),
    .cnt_framing        (),
    .cnt_ignored        (),
    .cnt_truncated      (),
    .cnt_peaks          (),
    .cnt_adc_clips      (cnt_adc_clips)
  );

  // The solver starts from every state of the run controller, so the count may hold any value and
  // the carries into the top bits and the wrap past 2^32 are reached in one step.
  logic        past_valid = 1'b0;
  logic        past_valid_2 = 1'b0;
  logic        past_valid_3 = 1'b0;
  logic        past_lock;
  logic        past_lock_2;
  logic        past_reset;
  logic        past_idle;
  logic        past_clipped;
  logic [2:0]  past_clips;
  logic [31:0] past_count;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_valid_2 <= past_valid;
    past_valid_3 <= past_valid_2;
    past_lock <= map_lock;
    past_lock_2 <= past_lock;
    past_reset <= core_rst;
    past_idle <= ~core_rst & (core_state == IDLE);
    past_clipped <= st_clipped;
    past_clips <= acc_clips;
    past_count <= cnt_adc_clips;
  end

  // START acts on the edge that takes the core from IDLE to SUMMING.
  logic cleared;
  logic [32:0] sum;

  assign cleared = past_reset | (past_idle & (core_state == SUMMING));
  assign sum = {1'b0, past_count} + {30'd0, past_clips};

  always_comb begin
    if (past_valid) begin
      if (cleared) begin
        assert (cnt_adc_clips == 32'd0);
        assert (!st_clipped);
      end else begin
        assert (cnt_adc_clips == sum[31:0]);
        assert (st_clipped == (past_clipped | (past_clips != 3'd0)));
      end
      cover (!cleared && sum[32] && cnt_adc_clips == 32'd0 && st_clipped && !past_clipped);
      cover (!cleared && sum[32] && cnt_adc_clips == 32'd3);
      cover (!cleared && !past_count[31] && cnt_adc_clips[31]);
      cover (!cleared && past_count[30:0] == 31'h7FFF_FFFF && past_clips != 3'd0);
    end
  end

  // Lock grant
  // The register side takes map_lock as it stood before its last AXI edge, one or two core edges
  // back, and holds the acknowledge low in its own reset. Then an acknowledge never meets DRAINING
  // without the lock, so the grant needs no term for map_lock there. The check starts on the third
  // edge, by which the readout's end marks have cleared outside READOUT.
  always_comb begin
    if (past_valid_2)
      assume (!map_lock_ack || past_lock || past_lock_2);
    if (past_valid_3) begin
      assert (!(core_state == DRAINING && map_lock_ack) || map_lock);
      cover (core_state == DRAINING && map_lock_ack);
    end
  end

endmodule

// Peak record output: held record, FIFO and AXI4-Stream master.
// The newest record waits in a holding register until the next peak or the end of the sweep
// shows whether it is the last one of the spectrum, then moves into a four-entry FIFO with
// its pk_tlast. The FIFO head drives the stream. ro_room falls once two records are queued,
// which leaves room for the two records that can still arrive before the stall reaches us.

module scu_peak_out (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         ro_en,
  input  logic         ro_valid,
  input  logic         cd_valid,
  input  logic         cd_end,
  input  logic [14:0]  cd_width,
  input  logic [45:0]  cd_area,
  input  logic [31:0]  cd_height,
  input  logic [22:0]  cd_centroid,
  input  logic [3:0]   run_flags,
  output logic [127:0] pk_tdata,
  output logic         pk_tvalid,
  output logic         pk_tlast,
  input  logic         pk_tready,
  output logic         ro_room,
  output logic         ro_busy,
  output logic         peak_sent
);

  localparam int DEPTH      = 4;
  localparam int STOP_LEVEL = 2;
  localparam logic [3:0] RECORD_FORMAT = 4'd1;

  logic stage_clk;

  scu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (ro_en | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Held record
  // The end mark is delayed by one step because the peak that ends at bin 16383 can reach
  // us together with it when n = 9.
  logic         held_clk;
  logic         held_valid_q;
  logic         end_q;
  logic         sweep_q;
  logic [115:0] held_q;
  logic         release_held;
  logic         push;

  assign release_held = held_valid_q & (cd_valid | end_q);
  assign push         = ro_en & release_held;

  scu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      ((ro_en & cd_valid) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (core_rst) begin
      held_valid_q <= 1'b0;
      end_q        <= 1'b0;
      sweep_q      <= 1'b0;
    end else begin
      end_q <= cd_end;
      if (cd_valid) begin
        held_valid_q <= 1'b1;
      end else if (end_q) begin
        held_valid_q <= 1'b0;
      end
      if (ro_valid) begin
        sweep_q <= 1'b1;
      end else if (end_q) begin
        sweep_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge held_clk) begin
    held_q <= {cd_height, cd_area, cd_width, cd_centroid};
  end

  // FIFO pointers and level
  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic [2:0] level_q;
  logic [2:0] level_next;
  logic       pop;

  assign pop        = pk_tvalid & pk_tready;
  assign level_next = level_q + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      level_q         <= '0;
      pk_tvalid       <= 1'b0;
      ro_room         <= 1'b1;
      ro_busy         <= 1'b0;
      peak_sent       <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + 2'(push);
      read_pointer_q  <= read_pointer_q + 2'(pop);
      level_q         <= level_next;
      pk_tvalid       <= level_next != 3'd0;
      ro_room         <= level_next < 3'(STOP_LEVEL);
      ro_busy         <= sweep_q | held_valid_q | pk_tvalid;
      peak_sent       <= pop;
    end
  end

  // FIFO entries
  logic [116:0] entries [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [116:0] entry_q;

    scu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer_q == 2'(index))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {end_q, held_q};
    end

    assign entries[index] = entry_q;
  end

  // Stream
  // The run's flags are constant through READOUT, so they go out straight from their registers.
  logic [116:0] head;

  assign head     = entries[read_pointer_q];
  assign pk_tlast = head[116];
  assign pk_tdata = {RECORD_FORMAT, run_flags, head[115:84], 2'b00, head[83:38], 1'b0, head[37:23], 1'b0, head[22:0]};

endmodule

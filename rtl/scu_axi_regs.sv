// AXI4-Lite slave that holds the run parameters, sends START and STOP to the core and writes the noise map.
// We take one write at a time: once both valids are seen we capture the address and data, raise awready and
// wready for one cycle, and carry the write out on that handshake. Reads return the values sampled on the
// edge that raises arready. Noise-map writes are refused from the first edge that sees map_lock, and the
// same sample of map_lock becomes map_lock_ack.

module scu_axi_regs #(
  parameter int SMOOTH_TAPS = 5
) (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        scan_en,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        core_in_reset,
  input  logic [2:0]  core_state,
  input  logic        st_done,
  input  logic        st_no_peaks,
  input  logic        st_framing,
  input  logic        st_short,
  input  logic        st_stopped,
  input  logic        st_clipped,
  input  logic        map_lock,
  input  logic [29:0] cnt_records_summed,
  input  logic [31:0] cnt_framing,
  input  logic [31:0] cnt_ignored,
  input  logic [31:0] cnt_truncated,
  input  logic [31:0] cnt_peaks,
  input  logic [31:0] cnt_adc_clips,

  output logic [29:0] cfg_record_count,
  output logic [11:0] cfg_length,
  output logic [9:0]  cfg_offset,
  output logic        cmd_start,
  output logic        cmd_stop,
  output logic        map_lock_ack,
  output logic        map_wen,
  output logic [6:0]  map_waddr,
  output logic [63:0] map_wdata,
  output logic [63:0] map_wmask
);

  // word addresses (byte address bits 11:2)
  localparam logic [9:0] WORD_CONTROL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_RECORD_COUNT = 10'h002;
  localparam logic [9:0] WORD_LENGTH = 10'h003;
  localparam logic [9:0] WORD_OFFSET = 10'h004;
  localparam logic [9:0] WORD_RECORDS_SUMMED = 10'h005;
  localparam logic [9:0] WORD_FRAMING_ERRORS = 10'h006;
  localparam logic [9:0] WORD_IGNORED_RECORDS = 10'h007;
  localparam logic [9:0] WORD_TRUNCATED_RECORDS = 10'h008;
  localparam logic [9:0] WORD_PEAKS_SENT = 10'h009;
  localparam logic [9:0] WORD_SMOOTH_TAPS = 10'h00A;
  localparam logic [9:0] WORD_ADC_CLIPS = 10'h00B;

  localparam logic [29:0] RECORD_COUNT_RESET = 30'd1;
  localparam logic [11:0] LENGTH_RESET = 12'd2048;
  localparam logic [9:0] OFFSET_RESET = 10'd512;
  localparam logic [31:0] RECORD_COUNT_MAX = 32'h2000_0000;
  localparam logic [31:0] LENGTH_MAX = 32'd2048;

  function automatic logic is_core_owned(input logic [9:0] word);
    return word == WORD_CONTROL || word == WORD_STATUS
        || (word >= WORD_RECORDS_SUMMED && word <= WORD_PEAKS_SENT) || word == WORD_ADC_CLIPS;
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    return merged;
  endfunction

  // address bits 1:0 select bytes within the word, which wstrb already does
  logic [1:0] unused_byte_address;
  assign unused_byte_address = s_axi_awaddr[1:0] ^ s_axi_araddr[1:0];

  // Write channel control
  logic write_ready_q;
  logic bvalid_q;
  logic write_slverr_q;
  logic write_capture;
  logic write_handshake;
  logic write_error;

  assign write_capture = !write_ready_q && !bvalid_q && s_axi_awvalid && s_axi_wvalid
                      && !(is_core_owned(s_axi_awaddr[11:2]) && core_in_reset);
  assign write_handshake = write_ready_q && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      write_slverr_q <= 1'b0;
    end else begin
      if (write_capture)
        write_ready_q <= 1'b1;
      else if (write_handshake)
        write_ready_q <= 1'b0;

      if (write_handshake) begin
        bvalid_q <= 1'b1;
        write_slverr_q <= write_error;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // Ready and valid go low on the first edge that samples the reset port, one edge before the flops are
  // reset, as AXI asks of a slave in reset. Otherwise a response from before a one-cycle reset would
  // reach the restarted master.
  assign s_axi_awready = write_ready_q && !axi_rst;
  assign s_axi_wready = write_ready_q && !axi_rst;
  assign s_axi_bvalid = bvalid_q && !axi_rst;
  // responses are OKAY (00) or SLVERR (10)
  assign s_axi_bresp = {write_slverr_q, 1'b0};

  // Write payload
  logic write_payload_clk;
  logic [9:0] write_word_q;
  logic [31:0] write_data_q;
  logic [7:0] write_byte_mask_q;

  scu_clock_gate u_write_payload_gate (
    .clk         (axi_clk),
    .enable      (write_capture | axi_rst),
    .test_enable (scan_en),
    .gated_clk   (write_payload_clk)
  );

  // byte mask over the 64-bit map word, so the regfile mask needs no logic
  always_ff @(posedge write_payload_clk) begin
    write_word_q <= s_axi_awaddr[11:2];
    write_data_q <= s_axi_wdata;
    write_byte_mask_q <= s_axi_awaddr[2] ? {s_axi_wstrb, 4'b0000} : {4'b0000, s_axi_wstrb};
  end

  // Write decode
  logic [3:0] write_strobe;
  logic [31:0] record_count_merged;
  logic [31:0] length_merged;
  logic [9:0] offset_merged;
  logic record_count_load;
  logic length_load;
  logic offset_load;
  logic map_write_accept;

  assign write_strobe = write_byte_mask_q[3:0] | write_byte_mask_q[7:4];
  assign record_count_merged = merge_bytes({2'b00, cfg_record_count}, write_data_q, write_strobe);
  assign length_merged = merge_bytes({20'd0, cfg_length}, write_data_q, write_strobe);
  assign offset_merged[7:0] = write_strobe[0] ? write_data_q[7:0] : cfg_offset[7:0];
  assign offset_merged[9:8] = write_strobe[1] ? write_data_q[9:8] : cfg_offset[9:8];

  always_comb begin
    write_error = 1'b0;
    record_count_load = 1'b0;
    length_load = 1'b0;
    offset_load = 1'b0;
    map_write_accept = 1'b0;

    if (write_word_q[9:8] == 2'b10) begin
      write_error = map_lock;
      map_write_accept = write_handshake && !map_lock;
    end else begin
      case (write_word_q)
        WORD_CONTROL: ;
        WORD_RECORD_COUNT: begin
          write_error = record_count_merged == 32'd0 || record_count_merged > RECORD_COUNT_MAX;
          record_count_load = write_handshake && !write_error;
        end
        WORD_LENGTH: begin
          write_error = length_merged == 32'd0 || length_merged > LENGTH_MAX;
          length_load = write_handshake && !write_error;
        end
        WORD_OFFSET: offset_load = write_handshake;
        default: write_error = 1'b1;
      endcase
    end
  end

  // Commands and map write strobe
  logic control_write;
  logic map_wen_q;
  logic map_lock_ack_q;
  logic cmd_start_q;
  logic cmd_stop_q;

  assign control_write = write_handshake && write_word_q == WORD_CONTROL && write_strobe[0];

  // The ack is the same sample of map_lock that refuses writes. An accepted write lands on the next
  // edge, so by the edge that raises the ack every accepted write has landed.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      cmd_start_q <= 1'b0;
      cmd_stop_q <= 1'b0;
      map_wen_q <= 1'b0;
      map_lock_ack_q <= 1'b0;
    end else begin
      cmd_start_q <= control_write && write_data_q[0];
      cmd_stop_q <= control_write && write_data_q[1];
      map_wen_q <= map_write_accept;
      map_lock_ack_q <= map_lock;
    end
  end

  assign cmd_start = cmd_start_q;
  assign cmd_stop = cmd_stop_q;
  assign map_lock_ack = map_lock_ack_q;
  assign map_wen = map_wen_q;
  assign map_waddr = write_word_q[7:1];
  assign map_wdata = {write_data_q, write_data_q};

  always_comb begin
    for (int b = 0; b < 8; b++)
      map_wmask[8*b +: 8] = {8{write_byte_mask_q[b]}};
  end

  // Run parameters
  logic record_count_clk;
  logic length_clk;
  logic offset_clk;
  logic [29:0] record_count_q;
  logic [11:0] length_q;
  logic [9:0] offset_q;

  scu_clock_gate u_record_count_gate (
    .clk         (axi_clk),
    .enable      (record_count_load | axi_rst),
    .test_enable (scan_en),
    .gated_clk   (record_count_clk)
  );

  scu_clock_gate u_length_gate (
    .clk         (axi_clk),
    .enable      (length_load | axi_rst),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  scu_clock_gate u_offset_gate (
    .clk         (axi_clk),
    .enable      (offset_load | axi_rst),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge record_count_clk) begin
    if (axi_rst)
      record_count_q <= RECORD_COUNT_RESET;
    else
      record_count_q <= record_count_merged[29:0];
  end

  always_ff @(posedge length_clk) begin
    if (axi_rst)
      length_q <= LENGTH_RESET;
    else
      length_q <= length_merged[11:0];
  end

  always_ff @(posedge offset_clk) begin
    if (axi_rst)
      offset_q <= OFFSET_RESET;
    else
      offset_q <= offset_merged;
  end

  assign cfg_record_count = record_count_q;
  assign cfg_length = length_q;
  assign cfg_offset = offset_q;

  // Read channel control
  logic arready_q;
  logic rvalid_q;
  logic read_slverr_q;
  logic read_capture;
  logic read_handshake;
  logic [31:0] read_value;
  logic read_error;

  assign read_capture = !arready_q && !rvalid_q && s_axi_arvalid
                     && !(is_core_owned(s_axi_araddr[11:2]) && core_in_reset);
  assign read_handshake = arready_q && s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      read_slverr_q <= 1'b0;
    end else begin
      if (read_capture) begin
        arready_q <= 1'b1;
        read_slverr_q <= read_error;
      end else if (read_handshake) begin
        arready_q <= 1'b0;
      end

      if (read_handshake)
        rvalid_q <= 1'b1;
      else if (s_axi_rready)
        rvalid_q <= 1'b0;
    end
  end

  assign s_axi_arready = arready_q && !axi_rst;
  assign s_axi_rvalid = rvalid_q && !axi_rst;
  assign s_axi_rresp = {read_slverr_q, 1'b0};

  // Read data
  // Core counters and status are read straight from their core-domain flops, a path of one clk period.
  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (s_axi_araddr[11:2])
      WORD_CONTROL: ;
      WORD_STATUS: read_value[9:0] = {st_clipped, map_lock, st_stopped, st_framing, st_no_peaks, st_done,
                                      st_short, core_state};
      WORD_RECORD_COUNT: read_value[29:0] = cfg_record_count;
      WORD_LENGTH: read_value[11:0] = cfg_length;
      WORD_OFFSET: read_value[9:0] = cfg_offset;
      WORD_RECORDS_SUMMED: read_value[29:0] = cnt_records_summed;
      WORD_FRAMING_ERRORS: read_value = cnt_framing;
      WORD_IGNORED_RECORDS: read_value = cnt_ignored;
      WORD_TRUNCATED_RECORDS: read_value = cnt_truncated;
      WORD_PEAKS_SENT: read_value = cnt_peaks;
      WORD_SMOOTH_TAPS: read_value[3:0] = 4'(SMOOTH_TAPS);
      WORD_ADC_CLIPS: read_value = cnt_adc_clips;
      default: read_error = 1'b1;
    endcase
  end

  logic read_data_clk;
  logic [31:0] rdata_q;

  scu_clock_gate u_read_data_gate (
    .clk         (axi_clk),
    .enable      (read_capture | axi_rst),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk)
    rdata_q <= read_value;

  assign s_axi_rdata = rdata_q;

endmodule

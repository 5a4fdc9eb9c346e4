// Hessite-SCU, the spectrum summing and centroiding unit.
// The ADC lanes are summed into eight banks that run as four pairs, each pair behind its own clock gate.
// After the run the same banks are swept through the readout stages, which send one record per peak on
// the stream. Both resets are registered here once and used synchronously in their own domain.
module scu #(
  parameter int SMOOTH_TAPS = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic [39:0]  adc_data,
  input  logic         adc_start,

  input  logic [255:0] raw_in,
  output logic [255:0] raw_out,

  output logic [127:0] pk_tdata,
  output logic         pk_tvalid,
  output logic         pk_tlast,
  input  logic         pk_tready,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  // The scan chains are stitched after placement, so scan_in has no reader in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // resets
  logic         core_rst_q;
  logic         axi_rst_q;
  logic         core_in_reset;

  // register side to core
  logic [29:0]  cfg_record_count;
  logic [11:0]  cfg_length;
  logic [9:0]   cfg_offset;
  logic         cmd_start;
  logic         cmd_stop;
  logic         map_lock_ack;
  logic         map_wen;
  logic [6:0]   map_waddr;
  logic [63:0]  map_wdata;
  logic [63:0]  map_wmask;

  // core to register side
  logic [2:0]   core_state;
  logic         st_done;
  logic         st_no_peaks;
  logic         st_framing;
  logic         st_short;
  logic         st_stopped;
  logic         st_clipped;
  logic         map_lock;
  logic [29:0]  cnt_records_summed;
  logic [31:0]  cnt_framing;
  logic [31:0]  cnt_ignored;
  logic [31:0]  cnt_truncated;
  logic [31:0]  cnt_peaks;
  logic [31:0]  cnt_adc_clips;

  // noise map read port
  logic         map_ren;
  logic [6:0]   map_raddr;
  logic [63:0]  map_rdata;

  // record framing to run control
  logic         strobe_summed;
  logic         strobe_framing;
  logic         record_short;
  logic         strobe_ignored;
  logic         record_truncated;
  logic         record_open;
  logic         run_full;
  logic         phase;
  logic         accept_run;
  logic         final_next;
  logic [10:0]  last_address;

  // lane stream and sweep to the bank pairs
  logic         acc_valid;
  logic         acc_odd;
  logic [10:0]  acc_addr;
  logic [39:0]  acc_data;
  logic [2:0]   acc_clips;
  logic         bank_clock_on;
  logic         sweep_load;
  logic         sweep_read;
  logic         sweep_odd;
  logic [10:0]  sweep_addr;

  // readout steps
  logic         ro_en;
  logic         ro_valid;
  logic         ro_first;
  logic         ro_last;
  logic [155:0] ro_sum;
  logic [31:0]  ro_baseline;
  logic [31:0]  ro_threshold;
  logic [38:0]  ro_offset_sum;
  logic         ro_room;
  logic         ro_busy;
  logic         peak_sent;

  // baseline to smoothing
  logic         bl_valid;
  logic         bl_first;
  logic         bl_last;
  logic [31:0]  bl_threshold;
  logic [127:0] bl_x;

  // smoothing to peak detect
  logic [127:0] sm_y;
  logic [127:0] sm_threshold;
  logic [3:0]   sm_bin_valid;
  logic         sm_first;
  logic         sm_end;

  // peak detect to divider
  logic         pd_valid;
  logic         pd_end;
  logic [14:0]  pd_width;
  logic [45:0]  pd_area;
  logic [31:0]  pd_height;
  logic [59:0]  pd_moment;

  // divider to output
  logic         cd_valid;
  logic         cd_end;
  logic [14:0]  cd_width;
  logic [45:0]  cd_area;
  logic [31:0]  cd_height;
  logic [22:0]  cd_centroid;

  // reset registers
  always_ff @(posedge clk) begin
    core_rst_q <= ~rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_q <= ~axi_rst_n;
  end

  // The register side samples this on every second core edge, so it stays high one edge longer than
  // core_rst_q to avoid missing a single-cycle reset.
  always_ff @(posedge clk) begin
    core_in_reset <= ~rst_n | core_rst_q;
  end

  assign scan_out = 16'd0;

  // raw record bus
  scu_raw_pipe u_raw_pipe (
    .clk     (clk),
    .raw_in  (raw_in),
    .raw_out (raw_out)
  );

  // summing
  scu_adc_in u_adc_in (
    .clk              (clk),
    .core_rst         (core_rst_q),
    .adc_data         (adc_data),
    .adc_start        (adc_start),
    .phase            (phase),
    .accept_run       (accept_run),
    .final_next       (final_next),
    .last_address     (last_address),
    .acc_valid        (acc_valid),
    .acc_odd          (acc_odd),
    .acc_addr         (acc_addr),
    .acc_data         (acc_data),
    .acc_clips        (acc_clips),
    .strobe_summed    (strobe_summed),
    .strobe_framing   (strobe_framing),
    .strobe_ignored   (strobe_ignored),
    .record_truncated (record_truncated),
    .record_short     (record_short),
    .record_open      (record_open),
    .run_full         (run_full)
  );

  scu_run_ctrl u_run_ctrl (
    .clk                (clk),
    .core_rst           (core_rst_q),
    .scan_en            (scan_en),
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
    .phase              (phase),
    .accept_run         (accept_run),
    .final_next         (final_next),
    .last_address       (last_address),
    .bank_clock_on      (bank_clock_on),
    .sweep_load         (sweep_load),
    .sweep_read         (sweep_read),
    .sweep_odd          (sweep_odd),
    .sweep_addr         (sweep_addr),
    .map_ren            (map_ren),
    .map_raddr          (map_raddr),
    .map_rdata          (map_rdata),
    .ro_en              (ro_en),
    .ro_valid           (ro_valid),
    .ro_first           (ro_first),
    .ro_last            (ro_last),
    .ro_baseline        (ro_baseline),
    .ro_threshold       (ro_threshold),
    .ro_offset_sum      (ro_offset_sum),
    .ro_room            (ro_room),
    .ro_busy            (ro_busy),
    .peak_sent          (peak_sent),
    .core_state         (core_state),
    .st_done            (st_done),
    .st_no_peaks        (st_no_peaks),
    .st_framing         (st_framing),
    .st_short           (st_short),
    .st_stopped         (st_stopped),
    .st_clipped         (st_clipped),
    .cnt_records_summed (cnt_records_summed),
    .cnt_framing        (cnt_framing),
    .cnt_ignored        (cnt_ignored),
    .cnt_truncated      (cnt_truncated),
    .cnt_peaks          (cnt_peaks),
    .cnt_adc_clips      (cnt_adc_clips)
  );

  // bank pairs, each on its own gated clock
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic pair_clk;

    scu_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_clock_on | core_rst_q),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    scu_bank_pair u_bank_pair (
      .clk        (pair_clk),
      .core_rst   (core_rst_q),
      .scan_en    (scan_en),
      .acc_valid  (acc_valid),
      .acc_odd    (acc_odd),
      .acc_addr   (acc_addr),
      .acc_sample (acc_data[10*pair +: 10]),
      .sweep_load (sweep_load),
      .sweep_read (sweep_read),
      .sweep_odd  (sweep_odd),
      .sweep_addr (sweep_addr),
      .ro_en      (ro_en),
      .phase      (phase),
      .ro_sum     (ro_sum[39*pair +: 39])
    );
  end

  // readout stages
  scu_baseline u_baseline (
    .clk           (clk),
    .core_rst      (core_rst_q),
    .scan_en       (scan_en),
    .ro_en         (ro_en),
    .ro_valid      (ro_valid),
    .ro_first      (ro_first),
    .ro_last       (ro_last),
    .ro_sum        (ro_sum),
    .ro_baseline   (ro_baseline),
    .ro_threshold  (ro_threshold),
    .ro_offset_sum (ro_offset_sum),
    .bl_valid      (bl_valid),
    .bl_first      (bl_first),
    .bl_last       (bl_last),
    .bl_threshold  (bl_threshold),
    .bl_x          (bl_x)
  );

  scu_smooth #(
    .SMOOTH_TAPS (SMOOTH_TAPS)
  ) u_smooth (
    .clk          (clk),
    .core_rst     (core_rst_q),
    .scan_en      (scan_en),
    .ro_en        (ro_en),
    .bl_valid     (bl_valid),
    .bl_first     (bl_first),
    .bl_last      (bl_last),
    .bl_threshold (bl_threshold),
    .bl_x         (bl_x),
    .sm_y         (sm_y),
    .sm_threshold (sm_threshold),
    .sm_bin_valid (sm_bin_valid),
    .sm_first     (sm_first),
    .sm_end       (sm_end)
  );

  scu_peak_detect #(
    .SMOOTH_TAPS (SMOOTH_TAPS)
  ) u_peak_detect (
    .clk          (clk),
    .core_rst     (core_rst_q),
    .scan_en      (scan_en),
    .ro_en        (ro_en),
    .sm_y         (sm_y),
    .sm_threshold (sm_threshold),
    .sm_bin_valid (sm_bin_valid),
    .sm_first     (sm_first),
    .sm_end       (sm_end),
    .pd_valid     (pd_valid),
    .pd_end       (pd_end),
    .pd_width     (pd_width),
    .pd_area      (pd_area),
    .pd_height    (pd_height),
    .pd_moment    (pd_moment)
  );

  scu_centroid_div u_centroid_div (
    .clk         (clk),
    .core_rst    (core_rst_q),
    .scan_en     (scan_en),
    .ro_en       (ro_en),
    .pd_valid    (pd_valid),
    .pd_end      (pd_end),
    .pd_width    (pd_width),
    .pd_area     (pd_area),
    .pd_height   (pd_height),
    .pd_moment   (pd_moment),
    .cd_valid    (cd_valid),
    .cd_end      (cd_end),
    .cd_width    (cd_width),
    .cd_area     (cd_area),
    .cd_height   (cd_height),
    .cd_centroid (cd_centroid)
  );

  scu_peak_out u_peak_out (
    .clk         (clk),
    .core_rst    (core_rst_q),
    .scan_en     (scan_en),
    .ro_en       (ro_en),
    .ro_valid    (ro_valid),
    .cd_valid    (cd_valid),
    .cd_end      (cd_end),
    .cd_width    (cd_width),
    .cd_area     (cd_area),
    .cd_height   (cd_height),
    .cd_centroid (cd_centroid),
    .run_flags   ({st_clipped, st_stopped, st_framing, st_short}),
    .pk_tdata    (pk_tdata),
    .pk_tvalid   (pk_tvalid),
    .pk_tlast    (pk_tlast),
    .pk_tready   (pk_tready),
    .ro_room     (ro_room),
    .ro_busy     (ro_busy),
    .peak_sent   (peak_sent)
  );

  // register port and noise map
  scu_axi_regs #(
    .SMOOTH_TAPS (SMOOTH_TAPS)
  ) u_axi_regs (
    .axi_clk            (axi_clk),
    .axi_rst            (axi_rst_q),
    .scan_en            (scan_en),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .core_in_reset      (core_in_reset),
    .core_state         (core_state),
    .st_done            (st_done),
    .st_no_peaks        (st_no_peaks),
    .st_framing         (st_framing),
    .st_short           (st_short),
    .st_stopped         (st_stopped),
    .st_clipped         (st_clipped),
    .map_lock           (map_lock),
    .cnt_records_summed (cnt_records_summed),
    .cnt_framing        (cnt_framing),
    .cnt_ignored        (cnt_ignored),
    .cnt_truncated      (cnt_truncated),
    .cnt_peaks          (cnt_peaks),
    .cnt_adc_clips      (cnt_adc_clips),
    .cfg_record_count   (cfg_record_count),
    .cfg_length         (cfg_length),
    .cfg_offset         (cfg_offset),
    .cmd_start          (cmd_start),
    .cmd_stop           (cmd_stop),
    .map_lock_ack       (map_lock_ack),
    .map_wen            (map_wen),
    .map_waddr          (map_waddr),
    .map_wdata          (map_wdata),
    .map_wmask          (map_wmask)
  );

  scu_noise_map_ram u_noise_map (
    .test_enable (scan_en),
    .wclk  (axi_clk),
    .wen   (map_wen),
    .waddr (map_waddr),
    .wdata (map_wdata),
    .wmask (map_wmask),
    .rclk  (clk),
    .ren   (map_ren),
    .raddr (map_raddr),
    .rdata (map_rdata)
  );

endmodule

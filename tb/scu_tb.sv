// Self-checking top-level testbench of scu, run once per case in tests/cases
module scu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int OPS_DEPTH = 1 << 18;
  localparam int PEAKS_DEPTH = 1 << 15;
  localparam int RACE_DEPTH = 1 << 12;
  localparam int AXI_TIMEOUT = 4096;
  localparam int INITIAL_RESET_CYCLES = 16;
  localparam longint WATCHDOG_CYCLES = 1_000_000;

  localparam logic [7:0] OP_ADC = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h05;
  localparam logic [7:0] OP_TREADY = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_AXI_RESET = 8'h08;
  localparam logic [7:0] OP_WRITE_CUT = 8'h09;
  localparam logic [7:0] OP_READ_CUT = 8'h0A;
  localparam logic [7:0] OP_WAIT_TVALID = 8'h0B;
  localparam logic [7:0] OP_MAP_RACE = 8'h0C;
  localparam logic [7:0] OP_FIGURE_START = 8'h0D;
  localparam logic [7:0] OP_WAIT_DONE = 8'h0E;
  localparam logic [7:0] OP_RESET_ACCESS = 8'h0F;
  localparam logic [7:0] OP_WRITE_RESET_B = 8'h10;
  localparam logic [7:0] OP_READ_RESET_R = 8'h11;
  localparam logic [7:0] OP_READ_AT = 8'h12;
  localparam logic [7:0] OP_END = 8'hFF;

  // Record format of the design under test. Releases up to 2.0 send format 0, whose top byte and
  // STATUS bit 9 are zero, and the cases hold format 1, so the testbench clears both for format 0.
`ifdef RECORD_FORMAT
  localparam int RECORD_FORMAT = `RECORD_FORMAT;
`else
  localparam int RECORD_FORMAT = 1;
`endif
  localparam logic [31:0] STATUS_CLIPPED = 32'h200;

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SMOOTH_TAPS = 12'h028;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int CONDITION_FALSE = 0;
  localparam int CONDITION_TRUE = 1;
  localparam int CONDITION_UNKNOWN = 2;

  // Ports
  logic clk;
  logic rst_n;
  logic axi_clk;
  logic axi_rst_n;
  logic [39:0] adc_data;
  logic adc_start;
  logic [255:0] raw_in;
  wire [255:0] raw_out;
  wire [127:0] pk_tdata;
  wire pk_tvalid;
  wire pk_tlast;
  logic pk_tready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  scu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .adc_data      (adc_data),
    .adc_start     (adc_start),
    .raw_in        (raw_in),
    .raw_out       (raw_out),
    .pk_tdata      (pk_tdata),
    .pk_tvalid     (pk_tvalid),
    .pk_tlast      (pk_tlast),
    .pk_tready     (pk_tready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case data
  logic [127:0] ops [OPS_DEPTH];
  logic [147:0] peaks [PEAKS_DEPTH];
  int op_count;
  int peak_count;
  int op_index;
  string test_name;
  int smooth_taps;

  // Stream bookkeeping
  logic [128:0] received [$];
  longint received_cycle [$];
  int next_peak;
  int records_received;
  bit stream_open;
  int figure_state;
  longint figure_first_cycle;

  // Map race bookkeeping
  logic [1:0] race_response [RACE_DEPTH];
  bit race_known [RACE_DEPTH];
  int race_writes;
  logic [127:0] race_queue [$];
  int race_requests;
  int race_served;

  // Shared state
  longint cycle;
  longint last_adc_edge;
  bit checks_armed;
  bit case_finished;
  bit write_channel_busy;
  logic [63:0] tready_pattern;
  int tready_length;
  int tready_phase;
  logic tready_next;

  function automatic string op_name(input logic [7:0] code);
    case (code)
      OP_ADC: return "ADC";
      OP_WRITE: return "WRITE";
      OP_READ: return "READ";
      OP_IDLE: return "IDLE";
      OP_WAIT_STATUS: return "WAIT_STATUS";
      OP_TREADY: return "TREADY";
      OP_CORE_RESET: return "CORE_RESET";
      OP_AXI_RESET: return "AXI_RESET";
      OP_WRITE_CUT: return "WRITE_CUT";
      OP_READ_CUT: return "READ_CUT";
      OP_WAIT_TVALID: return "WAIT_TVALID";
      OP_MAP_RACE: return "MAP_RACE";
      OP_FIGURE_START: return "FIGURE_START";
      OP_WAIT_DONE: return "WAIT_DONE";
      OP_RESET_ACCESS: return "RESET_ACCESS";
      OP_WRITE_RESET_B: return "WRITE_RESET_B";
      OP_READ_RESET_R: return "READ_RESET_R";
      OP_READ_AT: return "READ_AT";
      OP_END: return "END";
      default: return "unknown";
    endcase
  endfunction

  function automatic void fail(input string message);
    string where;
    where = "setup";
    if (op_index > 0 && op_index <= op_count)
      where = $sformatf("op %0d (%s)", op_index, op_name(ops[op_index][127:120]));
    $display("ERROR: %s", message);
    $display("ERROR: test %s, %s, clk cycle %0d, time %0.3f ns", test_name, where, cycle, $realtime);
    $display("BENCH FAIL");
    $fatal(1, "scu_tb: check failed");
  endfunction

  function automatic string record_text(input logic [128:0] record);
    return $sformatf({"tlast %0d centroid %h width %0d area %h height %h format %0d short %b framing %b ",
                      "stopped %b clipped %b (tdata %h)"},
                     record[128], record[23:0], record[39:24], record[87:40], record[119:88], record[127:124],
                     record[120], record[121], record[122], record[123], record[127:0]);
  endfunction

  // Expectations in the format of the design
  function automatic logic [128:0] in_format(input logic [128:0] record);
    if (RECORD_FORMAT == 0)
      record[127:120] = 8'h00;
    return record;
  endfunction

  function automatic bit is_status(input logic [11:0] address);
    return address[11:2] == ADDR_STATUS[11:2];
  endfunction

  function automatic logic [31:0] status_in_format(input logic [11:0] address, input logic [31:0] data);
    if (RECORD_FORMAT == 0 && is_status(address))
      data = data & ~STATUS_CLIPPED;
    return data;
  endfunction

  function automatic logic [31:0] mask_in_format(input logic [11:0] address, input logic [31:0] mask);
    if (RECORD_FORMAT == 0 && is_status(address))
      mask = mask | STATUS_CLIPPED;
    return mask;
  endfunction

  // Clocks
  // Both clocks change in the same statement sequence, so every axi_clk rising edge is exactly a clk
  // rising edge and no domain samples the other's new values.
  real period_ns;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = 1;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = 0;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // Raw bus stimulus
  initial begin
    raw_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    forever begin
      @(negedge clk);
      raw_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // Stream ready pattern
  // The next value is chosen on the rising edge and driven on the falling one, so a TREADY op
  // takes effect one cycle after it starts whatever order the simulator runs the processes in.
  initial begin
    tready_pattern = 64'h1;
    tready_length = 1;
    tready_phase = 0;
    tready_next = 1;
    pk_tready = 1;
    forever begin
      @(posedge clk);
      tready_next = tready_pattern[tready_phase];
      tready_phase = (tready_phase + 1) % tready_length;
      @(negedge clk);
      pk_tready = tready_next;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no END after %0d clk cycles", WATCHDOG_CYCLES));
  end

  // Raw pass-through
  logic [255:0] raw_delay1;
  logic [255:0] raw_delay2;
  int raw_samples;

  initial raw_samples = 0;

  always @(posedge clk) begin
    if (raw_samples >= 2 && raw_out !== raw_delay2)
      fail($sformatf("raw_out is not raw_in of two cycles before: expected %h, got %h", raw_delay2, raw_out));
    raw_delay2 = raw_delay1;
    raw_delay1 = raw_in;
    if (raw_samples < 2)
      raw_samples++;
  end

  // Expected records
  function automatic int condition(input logic [147:0] entry);
    int index;
    bit okay;
    index = int'(entry[143:132]);
    case (entry[147:144])
      4'd0: return CONDITION_TRUE;
      4'd1, 4'd2: begin
        if (!race_known[index])
          return CONDITION_UNKNOWN;
        okay = race_response[index] == RESP_OKAY;
        return (okay == (entry[147:144] == 4'd1)) ? CONDITION_TRUE : CONDITION_FALSE;
      end
      default: begin
        fail($sformatf("peaks entry %0d has condition kind %0d", next_peak, entry[147:144]));
        return CONDITION_FALSE;
      end
    endcase
  endfunction

  function automatic void skip_false_peaks();
    while (next_peak <= peak_count && condition(peaks[next_peak]) == CONDITION_FALSE)
      next_peak++;
  endfunction

  function automatic void match_records();
    while (received.size() > 0) begin
      skip_false_peaks();
      if (next_peak > peak_count)
        fail($sformatf("record %0d at cycle %0d is beyond the expected list: %s",
                       records_received - received.size() + 1, received_cycle[0], record_text(received[0])));
      if (condition(peaks[next_peak]) == CONDITION_UNKNOWN)
        return;
      if (received[0] !== in_format(peaks[next_peak][128:0]))
        fail($sformatf("record %0d (peaks entry %0d) at cycle %0d\n  expected %s\n  actual   %s",
                       records_received - received.size() + 1, next_peak, received_cycle[0],
                       record_text(in_format(peaks[next_peak][128:0])), record_text(received[0])));
      next_peak++;
      void'(received.pop_front());
      void'(received_cycle.pop_front());
    end
  endfunction

  function automatic void take_record(input logic [128:0] record);
    records_received++;
    received.push_back(record);
    received_cycle.push_back(cycle);
    stream_open = !record[128];
    if (figure_state == 1) begin
      figure_first_cycle = cycle;
      figure_state = 2;
    end
    if (figure_state == 2 && record[128]) begin
      $display("FIGURE readout_cycles %0d", cycle - figure_first_cycle);
      figure_state = 0;
    end
    match_records();
  endfunction

  // Stream monitor
  // pk_tvalid must be low from the second edge after rst_n is first seen low through the edge after
  // the one that sees it high again. The edges before are not judged, because the registered reset
  // acts only on the edge after rst_n is seen low, and a record offered while rst_n is low is
  // ignored because the receiver shares rst_n.
  // A record offered without pk_tready must be offered unchanged on the next edge, all 128 bits with
  // the run's flags among them, in every run and whatever the case holds.
  logic [1:0] rst_history;
  bit stream_stalled;
  logic [128:0] stalled_record;
  longint stalled_edges;

  always @(posedge clk) begin
    cycle++;
    if (checks_armed) begin
      if ($isunknown({pk_tvalid, pk_tlast, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                      s_axi_rvalid, s_axi_rresp}))
        fail($sformatf({"control output unknown: tvalid %b tlast %b awready %b wready %b bvalid %b bresp %b ",
                        "arready %b rvalid %b rresp %b"}, pk_tvalid, pk_tlast, s_axi_awready, s_axi_wready,
                       s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp));
      if (pk_tvalid && $isunknown(pk_tdata))
        fail($sformatf("pk_tdata unknown while pk_tvalid is high: %h", pk_tdata));
      if (s_axi_rvalid && $isunknown(s_axi_rdata))
        fail($sformatf("s_axi_rdata unknown while s_axi_rvalid is high: %h", s_axi_rdata));
      if (pk_tvalid && !rst_history[1])
        fail("pk_tvalid is high while the core is in reset or in the cycle after");
      if (stream_stalled && rst_n) begin
        stalled_edges++;
        if (!pk_tvalid)
          fail($sformatf("pk_tvalid dropped before its handshake, record held: %s", record_text(stalled_record)));
        if ({pk_tlast, pk_tdata} !== stalled_record)
          fail($sformatf("record changed while stalled\n  before %s\n  now    %s",
                         record_text(stalled_record), record_text({pk_tlast, pk_tdata})));
      end
      if (pk_tvalid && pk_tready && rst_n)
        take_record({pk_tlast, pk_tdata});
      stream_stalled = pk_tvalid && !pk_tready && rst_n;
      stalled_record = {pk_tlast, pk_tdata};
    end
    rst_history = {rst_history[0], rst_n};
  end

  // AXI monitor
  // Every ready and response valid must be low on the edge after axi_rst_n is seen low, through the
  // edge that first sees it high again. A reset drops whatever transaction was open.
  logic axi_rst_n_before;
  bit write_address_seen;
  bit write_data_seen;
  bit read_open;

  always @(posedge axi_clk) begin
    if (checks_armed) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail($sformatf("AXI handshake output unknown: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if (!axi_rst_n_before && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("AXI slave active while in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if (!axi_rst_n) begin
        write_address_seen = 0;
        write_data_seen = 0;
        read_open = 0;
      end else begin
        if (s_axi_bvalid && !(write_address_seen && write_data_seen))
          fail("write response without an open write");
        if (s_axi_rvalid && !read_open)
          fail("read response without an open read");
        if (s_axi_bvalid && s_axi_bready) begin
          write_address_seen = 0;
          write_data_seen = 0;
        end
        if (s_axi_rvalid && s_axi_rready)
          read_open = 0;
        if (s_axi_awvalid && s_axi_awready)
          write_address_seen = 1;
        if (s_axi_wvalid && s_axi_wready)
          write_data_seen = 1;
        if (s_axi_arvalid && s_axi_arready)
          read_open = 1;
      end
    end
    axi_rst_n_before = axi_rst_n;
  end

  // Core-owned registers
  // The slave takes an access to CONTROL, STATUS or a counter only on an AXI edge whose two previous clk
  // edges sampled rst_n high, and its handshake follows two edges later.
  logic [4:0] rst_n_edges;

  function automatic bit core_owned(input logic [11:0] address);
    return address[11:2] inside {10'h000, 10'h001, [10'h005 : 10'h009], 10'h00B};
  endfunction

  always @(posedge clk) begin
    if (checks_armed && axi_clk && !(rst_n_edges[2] && rst_n_edges[3])) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1 && core_owned(s_axi_awaddr))
        fail($sformatf("write to %h taken while the core was in reset", s_axi_awaddr));
      if (s_axi_arvalid && s_axi_arready === 1'b1 && core_owned(s_axi_araddr))
        fail($sformatf("read of %h taken while the core was in reset", s_axi_araddr));
    end
    rst_n_edges = {rst_n_edges[3:0], rst_n};
  end

  // AXI master
  // Returns at the falling edge after the handshake, with handshake_edge the cycle number of its edge
  task automatic write_request(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output longint handshake_edge);
    bit address_taken;
    bit data_taken;
    int waited;

    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    address_taken = 0;
    data_taken = 0;
    waited = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_taken = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_taken = 1;
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("write to %h not accepted after %0d AXI cycles", address, AXI_TIMEOUT));
      @(negedge clk);
      if (address_taken)
        s_axi_awvalid = 0;
      if (data_taken)
        s_axi_wvalid = 0;
    end
    handshake_edge = cycle;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output longint handshake_edge);
    int waited;

    wait (!write_channel_busy);
    write_channel_busy = 1;
    write_request(address, data, strobe, handshake_edge);
    s_axi_bready = 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("no write response for %h after %0d AXI cycles", address, AXI_TIMEOUT));
    end while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
    @(negedge clk);
    s_axi_bready = 0;
    write_channel_busy = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output longint handshake_edge);
    int waited;

    s_axi_araddr = address;
    s_axi_arvalid = 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("read of %h not accepted after %0d AXI cycles", address, AXI_TIMEOUT));
    end while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 0;
    handshake_edge = cycle;

    s_axi_rready = 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("no read response for %h after %0d AXI cycles", address, AXI_TIMEOUT));
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge clk);
    s_axi_rready = 0;
  endtask

  task automatic axi_cut(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                         input int cycles_before, input int reset_cycles);
    if (is_write) begin
      wait (!write_channel_busy);
      write_channel_busy = 1;
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      s_axi_bready = 1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1;
      s_axi_rready = 1;
    end

    repeat (cycles_before) begin
      @(posedge axi_clk);
      if (is_write && s_axi_bvalid !== 1'b0)
        fail($sformatf("write to %h answered although AXI reset is about to cut it", address));
      if (!is_write && s_axi_rvalid !== 1'b0)
        fail($sformatf("read of %h answered although AXI reset is about to cut it", address));
      @(negedge clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        s_axi_awvalid = 0;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        s_axi_wvalid = 0;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        s_axi_arvalid = 0;
    end

    // Valid signals go low with the reset, as AXI asks of a master
    axi_rst_n = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    repeat (reset_cycles) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1;
    if (is_write)
      write_channel_busy = 0;
  endtask

  // Access inside a core reset
  // rst_n is first sampled high again at edge released. A held access is taken at the first AXI edge from
  // released + 2 on, so its handshake lands at released + 4 or + 5. Any other access ends inside the reset.
  task automatic reset_access(input logic [127:0] op);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] response;
    longint handshake;
    longint answered;
    longint released;

    rst_n = 0;
    fork
      begin
        repeat (op[63:48]) @(negedge clk);
        rst_n = 1;
        released = cycle + 1;
      end
      begin
        repeat (op[47:40]) @(negedge clk);
        if (op[34]) begin
          axi_read(op[75:64], data, response, handshake);
        end else begin
          axi_write(op[75:64], op[31:0], op[79:76], response, handshake);
          data = op[31:0];
        end
        answered = cycle;
      end
    join

    expected = op[34] ? status_in_format(op[75:64], op[31:0]) : op[31:0];
    if (response !== op[33:32] || data !== expected)
      fail($sformatf("%s of %h in a core reset: expected %h with response %b, got %h with %b",
                     op[34] ? "read" : "write", op[75:64], expected, op[33:32], data, response));
    if (op[35] && (handshake < released + 4 || handshake > released + 5))
      fail($sformatf("access to %h in a core reset taken at cycle %0d, rst_n sampled high again at %0d",
                     op[75:64], handshake, released));
    if (!op[35] && answered >= released)
      fail($sformatf("access to %h answered at cycle %0d, not inside the core reset that ended at %0d",
                     op[75:64], answered, released));
  endtask

  // Write cut while its response waits
  // The write is handshaken with bready low. Once bvalid is high, axi_rst_n goes low for the given AXI
  // cycles, and bready rises in the first cycle after the reset. No response may follow.
  task automatic write_reset_response(input logic [127:0] op);
    longint handshake;
    int waited;

    wait (!write_channel_busy);
    write_channel_busy = 1;
    s_axi_bready = 0;
    write_request(op[75:64], op[31:0], op[79:76], handshake);
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("no write response for %h after %0d AXI cycles", op[75:64], AXI_TIMEOUT));
    end while (s_axi_bvalid !== 1'b1);

    @(negedge clk);
    axi_rst_n = 0;
    repeat (op[95:88]) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1;
    s_axi_bready = 1;
    repeat (op[87:80]) begin
      @(posedge axi_clk);
      if (s_axi_bvalid !== 1'b0)
        fail($sformatf("write to %h answered after an AXI reset cut its response", op[75:64]));
    end
    @(negedge clk);
    s_axi_bready = 0;
    write_channel_busy = 0;
  endtask

  // Read cut while its response waits
  // The read is handshaken with rready low. Once rvalid is high, axi_rst_n goes low for the given AXI
  // cycles, and rready rises in the first cycle after the reset. The AXI monitor requires rvalid low from
  // the edge after the one that samples the reset, and no response may follow.
  task automatic read_reset_response(input logic [127:0] op);
    int waited;

    s_axi_rready = 0;
    s_axi_araddr = op[75:64];
    s_axi_arvalid = 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("read of %h not accepted after %0d AXI cycles", op[75:64], AXI_TIMEOUT));
    end while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 0;

    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("no read response for %h after %0d AXI cycles", op[75:64], AXI_TIMEOUT));
    end while (s_axi_rvalid !== 1'b1);
    if (s_axi_rresp !== op[33:32] || s_axi_rdata !== status_in_format(op[75:64], op[31:0]))
      fail($sformatf("read of %h waiting for rready: expected %h with response %b, got %h with %b",
                     op[75:64], status_in_format(op[75:64], op[31:0]), op[33:32], s_axi_rdata, s_axi_rresp));

    @(negedge clk);
    axi_rst_n = 0;
    repeat (op[95:88]) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1;
    s_axi_rready = 1;
    repeat (op[87:80]) begin
      @(posedge axi_clk);
      if (s_axi_rvalid !== 1'b0)
        fail($sformatf("read of %h answered after an AXI reset cut its response", op[75:64]));
    end
    @(negedge clk);
    s_axi_rready = 0;
  endtask

  // Map race
  initial begin
    logic [127:0] request;
    logic [1:0] response;
    longint handshake;
    bit refused;
    int count;

    race_requests = 0;
    race_served = 0;
    forever begin
      wait (race_requests != race_served);
      request = race_queue.pop_front();
      repeat (request[95:88]) @(negedge clk);
      refused = 0;
      count = int'(request[87:80]);
      for (int i = 0; i < count; i++) begin
        if (race_writes >= RACE_DEPTH)
          fail("more map-race writes than the bench can record");
        axi_write(request[75:64] + 12'(8 * i), i % 2 == 0 ? request[31:0] : request[63:32], 4'hF, response,
                  handshake);
        if (response !== RESP_OKAY && response !== RESP_SLVERR)
          fail($sformatf("map-race write %0d got response %b", race_writes, response));
        if (refused && response !== RESP_SLVERR)
          fail($sformatf("map-race write %0d got OKAY after an earlier one was refused", race_writes));
        refused = response == RESP_SLVERR;
        race_response[race_writes] = response;
        race_known[race_writes] = 1;
        race_writes++;
        match_records();
      end
      race_served++;
    end
  end

  // Op execution
  task automatic wait_status(input logic [31:0] value, input logic [31:0] mask, input longint timeout,
                             input string purpose);
    logic [31:0] data;
    logic [1:0] response;
    longint handshake;
    longint start;

    start = cycle;
    value = status_in_format(ADDR_STATUS, value);
    forever begin
      axi_read(ADDR_STATUS, data, response, handshake);
      if (response !== RESP_OKAY)
        fail($sformatf("STATUS read answered %b", response));
      if ((data & mask) === value)
        return;
      if (cycle - start > timeout)
        fail($sformatf("%s: STATUS %h after %0d cycles, waiting for %h under mask %h",
                       purpose, data, timeout, value, mask));
    end
  endtask

  task automatic run_op(input logic [127:0] op);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [1:0] response;
    longint handshake;
    longint start;

    case (op[127:120])
      OP_ADC: begin
        if (op[63:48] == 0)
          fail("ADC op with a repeat count of 0");
        adc_data = op[39:0];
        adc_start = op[40];
        repeat (op[63:48]) @(negedge clk);
        last_adc_edge = cycle;
      end

      OP_TREADY: begin
        if (op[71:64] < 1 || op[71:64] > 64)
          fail($sformatf("TREADY pattern length %0d", op[71:64]));
        tready_pattern = op[63:0];
        tready_length = int'(op[71:64]);
        tready_phase = 0;
      end

      OP_MAP_RACE: begin
        race_queue.push_back(op);
        race_requests++;
      end

      OP_FIGURE_START: figure_state = 1;

      default: begin
        adc_data = '0;
        adc_start = 0;
        case (op[127:120])
          OP_WRITE: begin
            axi_write(op[75:64], op[31:0], op[79:76], response, handshake);
            if (response !== op[33:32])
              fail($sformatf("write of %h to %h with strobes %h: expected response %b, got %b",
                             op[31:0], op[75:64], op[79:76], op[33:32], response));
          end

          OP_READ, OP_READ_AT: begin
            expected = status_in_format(op[75:64], op[31:0]);
            mask = mask_in_format(op[75:64], op[111:80]);
            axi_read(op[75:64], data, response, handshake);
            if (response !== op[33:32] || (data & mask) !== (expected & mask))
              fail($sformatf("read of %h: expected data %h under mask %h with response %b, got %h with %b",
                             op[75:64], expected, mask, op[33:32], data, response));
            // The slave samples on the edge that raises arready, one AXI cycle before the handshake.
            if (op[127:120] == OP_READ_AT && handshake - 2 != last_adc_edge + longint'(op[119:112]))
              fail($sformatf("pinned read of %h sampled at clk edge %0d, %0d after the last ADC cycle, not %0d",
                             op[75:64], handshake - 2, handshake - 2 - last_adc_edge, op[119:112]));
          end

          OP_IDLE: repeat (op[31:0]) @(negedge clk);

          OP_WAIT_STATUS: wait_status(op[31:0], op[63:32], longint'(op[95:64]), "WAIT_STATUS");

          OP_CORE_RESET: begin
            rst_n = 0;
            repeat (op[31:0]) @(negedge clk);
            rst_n = 1;
          end

          OP_AXI_RESET: begin
            axi_rst_n = 0;
            repeat (op[31:0]) @(posedge axi_clk);
            @(negedge clk);
            axi_rst_n = 1;
          end

          OP_WRITE_CUT: axi_cut(1, op[75:64], op[31:0], int'(op[87:80]), int'(op[95:88]));

          OP_READ_CUT: axi_cut(0, op[75:64], op[31:0], int'(op[87:80]), int'(op[95:88]));

          OP_RESET_ACCESS: reset_access(op);

          OP_WRITE_RESET_B: write_reset_response(op);

          OP_READ_RESET_R: read_reset_response(op);

          OP_WAIT_TVALID: begin
            start = cycle;
            do begin
              @(posedge clk);
              if (cycle - start > longint'(op[31:0]))
                fail($sformatf("pk_tvalid not seen within %0d cycles", op[31:0]));
            end while (pk_tvalid !== 1'b1);
            @(negedge clk);
          end

          OP_WAIT_DONE: begin
            wait_status(32'h10, 32'h10, longint'(op[31:0]), "WAIT_DONE");
            if (stream_open)
              fail("STATUS.DONE is set but the spectrum's last record (pk_tlast) has not arrived");
          end

          OP_END: begin
            finish_case();
            case_finished = 1;
          end

          default: fail($sformatf("unknown opcode %h", op[127:120]));
        endcase
      end
    endcase
  endtask

  task automatic finish_case();
    longint start;
    int refused;

    start = cycle;
    while (race_requests != race_served) begin
      @(negedge clk);
      if (cycle - start > 100_000)
        fail("map-race writes still running at END");
    end
    match_records();
    if (received.size() > 0)
      fail($sformatf("%0d records could not be matched: %s", received.size(), record_text(received[0])));
    skip_false_peaks();
    if (next_peak <= peak_count)
      fail($sformatf("%0d records arrived, missing peaks entry %0d of %0d: %s", records_received, next_peak,
                     peak_count, record_text(peaks[next_peak][128:0])));
    refused = 0;
    for (int i = 0; i < race_writes; i++)
      refused += int'(race_response[i] == RESP_SLVERR);
    $display("records %0d, map-race writes %0d (%0d refused), stalled edges %0d, clk cycles %0d, format %0d",
             records_received, race_writes, refused, stalled_edges, cycle, RECORD_FORMAT);
    $display("BENCH PASS");
    $finish;
  endtask

  // Case files
  task automatic load_case();
    string ops_file;
    string peaks_file;
    int handle;

    ops_file = $sformatf("tests/cases/taps%0d/%s.ops.hex", smooth_taps, test_name);
    peaks_file = $sformatf("tests/cases/taps%0d/%s.peaks.hex", smooth_taps, test_name);
    handle = $fopen(ops_file, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", ops_file));
    $fclose(handle);
    handle = $fopen(peaks_file, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", peaks_file));
    $fclose(handle);

    $readmemh(ops_file, ops);
    $readmemh(peaks_file, peaks);
    if ($isunknown(ops[0]) || ops[0] < 1 || ops[0] >= 128'(OPS_DEPTH))
      fail($sformatf("%s: bad op count %h", ops_file, ops[0]));
    if ($isunknown(peaks[0]) || peaks[0] >= 148'(PEAKS_DEPTH))
      fail($sformatf("%s: bad record count %h", peaks_file, peaks[0]));
    op_count = int'(ops[0][31:0]);
    peak_count = int'(peaks[0][31:0]);
    $display("test %s: SMOOTH_TAPS %0d, record format %0d, %0d ops, %0d expected records", test_name, smooth_taps,
             RECORD_FORMAT, op_count, peak_count);
  endtask

  // Sequencer
  initial begin
    logic [31:0] data;
    logic [1:0] response;
    longint handshake;

    rst_n = 0;
    axi_rst_n = 0;
    adc_data = '0;
    adc_start = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    checks_armed = 0;
    case_finished = 0;
    write_channel_busy = 0;
    op_index = 0;
    op_count = 0;
    peak_count = 0;
    next_peak = 1;
    records_received = 0;
    stream_open = 0;
    figure_state = 0;
    figure_first_cycle = 0;
    race_writes = 0;
    foreach (race_known[i])
      race_known[i] = 0;
    rst_history = 2'b00;
    rst_n_edges = '0;
    stream_stalled = 0;
    stalled_record = '0;
    stalled_edges = 0;
    last_adc_edge = -1;
    axi_rst_n_before = 0;
    write_address_seen = 0;
    write_data_seen = 0;
    read_open = 0;
    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=<case> given");
    if (RECORD_FORMAT != 0 && RECORD_FORMAT != 1)
      fail($sformatf("record format %0d, the testbench knows 0 and 1", RECORD_FORMAT));

    // Initial reset of both domains
    // Checks start once the registered resets have acted, because gate-level runs start from random state.
    repeat (INITIAL_RESET_CYCLES / 2) @(negedge clk);
    checks_armed = 1;
    repeat (INITIAL_RESET_CYCLES / 2) @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;

    axi_read(ADDR_SMOOTH_TAPS, data, response, handshake);
    if (response !== RESP_OKAY || !(data[3:0] inside {4'd3, 4'd5, 4'd7, 4'd9}))
      fail($sformatf("SMOOTH_TAPS reads %h with response %b", data, response));
    smooth_taps = int'(data[3:0]);
    load_case();

    for (op_index = 1; op_index <= op_count && !case_finished; op_index++)
      run_op(ops[op_index]);
    if (!case_finished)
      fail("the case has no END op");
  end

endmodule

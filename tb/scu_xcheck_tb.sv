// Four-state check that no control output of scu is unknown once both resets have acted
module scu_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int ARM_CYCLES = 8;
  localparam int AXI_TIMEOUT = 256;
  localparam int WATCHDOG_CYCLES = 40_000;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_RECORD_COUNT = 12'h008;
  localparam logic [11:0] ADDR_LENGTH = 12'h00C;
  localparam logic [11:0] ADDR_OFFSET = 12'h010;
  localparam logic [11:0] ADDR_PEAKS_SENT = 12'h024;
  localparam logic [11:0] ADDR_SMOOTH_TAPS = 12'h028;
  localparam logic [11:0] ADDR_MAP = 12'h800;

  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  logic [39:0] adc_data = '0;
  logic adc_start = 0;
  logic [255:0] raw_in = '0;
  wire [255:0] raw_out;
  wire [127:0] pk_tdata;
  wire pk_tvalid;
  wire pk_tlast;
  logic pk_tready = 1;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  scu dut (.*);

  longint cycle = 0;
  bit armed = 0;
  int records = 0;

  function automatic void fail(input string message);
    $display("ERROR: %s", message);
    $display("ERROR: clk cycle %0d, time %0.3f ns", cycle, $realtime);
    $display("BENCH FAIL");
    $error("scu_xcheck_tb: check failed");
    $finish;
  endfunction

  // Clocks
  // axi_clk rises with every second clk edge, in the same statement sequence.
  initial forever begin
    #0.625 clk = 1;
    axi_clk = 1;
    #0.625 clk = 0;
    #0.625 clk = 1;
    axi_clk = 0;
    #0.625 clk = 0;
  end

  // Unknown outputs
  always @(posedge clk) begin
    cycle++;
    if (armed) begin
      if ($isunknown(pk_tvalid)) fail("unknown control output pk_tvalid");
      if ($isunknown(pk_tlast)) fail("unknown control output pk_tlast");
      if ($isunknown(s_axi_awready)) fail("unknown control output s_axi_awready");
      if ($isunknown(s_axi_wready)) fail("unknown control output s_axi_wready");
      if ($isunknown(s_axi_bvalid)) fail("unknown control output s_axi_bvalid");
      if ($isunknown(s_axi_bresp)) fail("unknown control output s_axi_bresp");
      if ($isunknown(s_axi_arready)) fail("unknown control output s_axi_arready");
      if ($isunknown(s_axi_rvalid)) fail("unknown control output s_axi_rvalid");
      if ($isunknown(s_axi_rresp)) fail("unknown control output s_axi_rresp");
      if (pk_tvalid && $isunknown(pk_tdata)) fail($sformatf("pk_tdata unknown while valid: %h", pk_tdata));
      if (s_axi_rvalid && $isunknown(s_axi_rdata)) fail($sformatf("s_axi_rdata unknown while valid: %h", s_axi_rdata));
      if (pk_tvalid && pk_tready) begin
        records++;
        $display("record %0d: tlast %b tdata %h", records, pk_tlast, pk_tdata);
      end
    end
    if (cycle > WATCHDOG_CYCLES) fail("watchdog");
  end

  // AXI master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;

    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    do begin
      @(posedge axi_clk);
      if (++waited > AXI_TIMEOUT) fail($sformatf("write to %h not accepted", address));
    end while (s_axi_awready !== 1'b1);
    @(negedge clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    do begin
      @(posedge axi_clk);
      if (++waited > AXI_TIMEOUT) fail($sformatf("no write response for %h", address));
    end while (s_axi_bvalid !== 1'b1);
    if (s_axi_bresp !== RESP_OKAY) fail($sformatf("write to %h answered %b", address, s_axi_bresp));
    @(negedge clk);
    s_axi_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;

    s_axi_araddr = address;
    s_axi_arvalid = 1;
    do begin
      @(posedge axi_clk);
      if (++waited > AXI_TIMEOUT) fail($sformatf("read of %h not accepted", address));
    end while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    do begin
      @(posedge axi_clk);
      if (++waited > AXI_TIMEOUT) fail($sformatf("no read response for %h", address));
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    if (s_axi_rresp !== RESP_OKAY) fail($sformatf("read of %h answered %b", address, s_axi_rresp));
    @(negedge clk);
    s_axi_rready = 0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;

    axi_read(address, data);
    if ((data & mask) !== value) fail($sformatf("read of %h gives %h, expected %h under %h", address, data, value, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout);
    logic [31:0] data;
    longint start = cycle;

    do begin
      axi_read(ADDR_STATUS, data);
      if (cycle - start > timeout) fail($sformatf("STATUS %h after %0d cycles", data, timeout));
    end while ((data & mask) !== value);
  endtask

  // Sequence
  initial begin
    logic [31:0] data;

    // both resets from an unknown start
    repeat (ARM_CYCLES) @(negedge clk);
    armed = 1;
    repeat (RESET_CYCLES - ARM_CYCLES) @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;

    // registers and noise map during the clear sweep
    axi_read(ADDR_SMOOTH_TAPS, data);
    axi_write(ADDR_RECORD_COUNT, 1);
    axi_write(ADDR_LENGTH, 2);
    axi_write(ADDR_OFFSET, 0);
    expect_read(ADDR_LENGTH, 32'hFFFF_FFFF, 2);
    for (int entry = 0; entry < 128; entry++) begin
      axi_write(ADDR_MAP + 12'(8 * entry), 0);
      axi_write(ADDR_MAP + 12'(8 * entry + 4), 100);
    end
    wait_status(32'h7, 0, 5000);

    // one short record with a peak in bins 4 to 11
    axi_write(ADDR_CONTROL, 1);
    wait_status(32'h7, 2, 100);
    adc_start = 1;
    adc_data = '0;
    @(negedge clk);
    adc_start = 0;
    repeat (2) begin
      adc_data = {4{10'd1000}};
      @(negedge clk);
    end
    adc_data = '0;
    repeat (2) @(negedge clk);
    wait_status(32'h10, 32'h10, 6000);
    expect_read(ADDR_PEAKS_SENT, 32'hFFFF_FFFF, records);
    if (records != 1) fail($sformatf("%0d records, expected one", records));

    repeat (8) @(negedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule

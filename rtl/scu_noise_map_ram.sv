// Noise-map register file, written from the AXI side and read by the readout sweep. The macro's
// view charges its clock pins on every edge, enabled or not, so each port clock runs only in the
// cycles that carry a read or a write. The enables are the registered port enables that the macro
// samples on the same edge.

module scu_noise_map_ram (
  input  logic        test_enable,
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  scu_clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (wen),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  scu_clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (ren),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule

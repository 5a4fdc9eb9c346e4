// Simulation model of the fakeregfile_128x64 macro, written from its Liberty view

module fakeregfile_128x64 (
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  integer i;

  // Write port
  always @(posedge wclk) begin
    if (^wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
      for (i = 0; i < 128; i = i + 1)
        memory[i] <= {64{1'bx}};
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  // A read on the edge of a write to the same word returns the old word, because the write is a
  // nonblocking update. This needs rclk and wclk to rise in one time step before any nonblocking
  // update, as they do when both come from the same clock process. The output does not hold.
  always @(posedge rclk) begin
    if (ren_in !== 1'b1 || ^raddr_in === 1'bx)
      rdata_out <= {64{1'bx}};
    else
      rdata_out <= memory[raddr_in];
  end

endmodule

// Simulation model of the fakeram7_2048x39 macro, written from its Liberty view
module fakeram7_2048x39 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [10:0] addr_in,
  input  [38:0] wd_in,
  output [38:0] rd_out
);

  reg [38:0] mem [0:2047];
  reg [38:0] read_word;

  // The old word is read during a write, and the output is unknown after an edge with ce_in low.
  always @(posedge clk) begin
    if (ce_in) begin
      read_word <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      read_word <= {39{1'bx}};
    end
  end

  assign rd_out = read_word;

endmodule

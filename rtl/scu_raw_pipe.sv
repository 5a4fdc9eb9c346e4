// Raw record bus, two register stages across the block
module scu_raw_pipe (
  input  logic         clk,
  input  logic [255:0] raw_in,
  output logic [255:0] raw_out
);

  logic [255:0] raw_west;

  always_ff @(posedge clk) begin
    raw_west <= raw_in;
    raw_out <= raw_west;
  end

endmodule

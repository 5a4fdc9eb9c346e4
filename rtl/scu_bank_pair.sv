// Bank pair k holds banks k (group A) and k+4 (group B), which share lane adder k.
// A request is loaded into the macro pin registers one edge before its macro edge r, the word read lands
// in rd_q at r+1, the adder works during r+1, and sum_q is written back at r+3.
// Group A reads on even edges and writes on odd ones and group B does the reverse, so the banks take the
// adder in turn. A read of the address that the same bank read two edges earlier adds to sum_q instead of
// rd_q, because that write is still pending.
module scu_bank_pair (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        acc_valid,
  input  logic        acc_odd,
  input  logic [10:0] acc_addr,
  input  logic [9:0]  acc_sample,

  input  logic        sweep_load,
  input  logic        sweep_read,
  input  logic        sweep_odd,
  input  logic [10:0] sweep_addr,

  input  logic        ro_en,
  input  logic        phase,
  output logic [38:0] ro_sum
);

  // request stage, edge r-1
  logic        req_valid;
  logic        req_read;
  logic        req_acc;
  logic        req_odd;
  logic [10:0] req_addr;
  logic [9:0]  req_sample;
  logic        req_forward;

  // macro stage, edge r
  logic        mem_valid;
  logic        mem_read;
  logic        mem_acc;
  logic        mem_odd;
  logic [10:0] mem_addr;
  logic [9:0]  mem_sample;
  logic        mem_forward;

  // adder stage, edge r+1
  logic        add_valid;
  logic        add_odd;
  logic [10:0] add_addr;
  logic [9:0]  add_sample;
  logic [1:0]  sel_read;
  logic [1:0]  sel_sum;
  logic [1:0]  sel_read_high;
  logic [1:0]  sel_sum_high;

  // per bank, index 0 is group A and 1 is group B
  logic        ram_ce [2];
  logic        ram_we [2];
  logic [10:0] ram_addr [2];
  logic [38:0] ram_rdata [2];
  logic [38:0] read_word [2];
  logic [38:0] sum_word [2];

  logic        new_read;
  logic        new_odd;
  logic [10:0] new_addr;
  logic [38:0] operand;
  logic [38:0] lane_sum;
  logic        ro_clk;

  // incoming request
  assign new_read = acc_valid | (sweep_load & sweep_read);
  assign new_odd = acc_valid ? acc_odd : sweep_odd;
  assign new_addr = acc_valid ? acc_addr : sweep_addr;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      req_valid <= 1'b0;
      req_read <= 1'b0;
      req_acc <= 1'b0;
      mem_valid <= 1'b0;
      mem_read <= 1'b0;
      mem_acc <= 1'b0;
      add_valid <= 1'b0;
      sel_read <= 2'b00;
      sel_sum <= 2'b00;
      sel_read_high <= 2'b00;
      sel_sum_high <= 2'b00;
    end else begin
      req_valid <= acc_valid | sweep_load;
      req_read <= new_read;
      req_acc <= acc_valid;
      mem_valid <= req_valid;
      mem_read <= req_read;
      mem_acc <= req_acc;
      add_valid <= mem_valid;
      sel_read[0] <= mem_acc & ~mem_odd & ~mem_forward;
      sel_read[1] <= mem_acc & mem_odd & ~mem_forward;
      sel_sum[0] <= mem_acc & ~mem_odd & mem_forward;
      sel_sum[1] <= mem_acc & mem_odd & mem_forward;
      sel_read_high[0] <= mem_acc & ~mem_odd & ~mem_forward;
      sel_read_high[1] <= mem_acc & mem_odd & ~mem_forward;
      sel_sum_high[0] <= mem_acc & ~mem_odd & mem_forward;
      sel_sum_high[1] <= mem_acc & mem_odd & mem_forward;
    end
  end

  always_ff @(posedge clk) begin
    req_odd <= new_odd;
    req_addr <= new_addr;
    req_sample <= acc_sample;
    mem_odd <= req_odd;
    mem_addr <= req_addr;
    mem_sample <= req_sample;
    mem_forward <= req_forward;
    add_odd <= mem_odd;
    add_addr <= mem_addr;
    add_sample <= mem_acc ? mem_sample : 10'd0;
  end

  // Forward select, a cycle ahead of the add. The macro stage holds the request of two edges back, which
  // went to the same bank. Any pending write counts, the zero of a sweep included.
  always_ff @(posedge clk) begin
    req_forward <= acc_valid & mem_valid & (acc_odd == mem_odd) & (acc_addr == mem_addr);
  end

  // Accumulate loop. Each select is registered twice, one copy per half of the word, to keep the fanout
  // at the head of the loop near 20.
  assign operand[19:0] = ({20{sel_read[0]}} & read_word[0][19:0])
                       | ({20{sel_sum[0]}} & sum_word[0][19:0])
                       | ({20{sel_read[1]}} & read_word[1][19:0])
                       | ({20{sel_sum[1]}} & sum_word[1][19:0]);
  assign operand[38:20] = ({19{sel_read_high[0]}} & read_word[0][38:20])
                        | ({19{sel_sum_high[0]}} & sum_word[0][38:20])
                        | ({19{sel_read_high[1]}} & read_word[1][38:20])
                        | ({19{sel_sum_high[1]}} & sum_word[1][38:20]);
  assign lane_sum = operand + {29'd0, add_sample};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        read_clk;
    logic        sum_clk;
    logic [38:0] rd_q;
    logic [38:0] sum_q;
    logic        bank_read;
    logic        read_load;
    logic        bank_write;

    assign bank_read = new_read & (new_odd == 1'(bank));
    assign read_load = mem_read & (mem_odd == 1'(bank));
    assign bank_write = add_valid & (add_odd == 1'(bank));

    // pin registers
    always_ff @(posedge clk) begin
      if (core_rst) begin
        ram_ce[bank] <= 1'b0;
        ram_we[bank] <= 1'b0;
      end else begin
        ram_ce[bank] <= bank_read | bank_write;
        ram_we[bank] <= bank_write;
      end
    end

    always_ff @(posedge clk) begin
      ram_addr[bank] <= bank_write ? add_addr : new_addr;
    end

    scu_spectrum_ram u_ram (
      .clk   (clk),
      .ce    (ram_ce[bank]),
      .we    (ram_we[bank]),
      .addr  (ram_addr[bank]),
      .wdata (sum_q),
      .rdata (ram_rdata[bank])
    );

    // read word, held until the bank reads again
    scu_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_load | core_rst),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      rd_q <= ram_rdata[bank];
    end

    assign read_word[bank] = rd_q;

    // sum, held for its write and a forward
    scu_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (bank_write | core_rst),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_q <= lane_sum;
    end

    assign sum_word[bank] = sum_q;
  end

  // readout word, from group A on even edges and group B on odd ones
  scu_clock_gate u_ro_gate (
    .clk         (clk),
    .enable      (ro_en | core_rst),
    .test_enable (scan_en),
    .gated_clk   (ro_clk)
  );

  always_ff @(posedge ro_clk) begin
    ro_sum <= phase ? read_word[1] : read_word[0];
  end

endmodule

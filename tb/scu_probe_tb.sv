// Probes at the bank macros and bank pair clock gates during the runs of scu_tb
package scu_probe_pkg;

  longint cycle;
  int banks_found;
  int pair_gates_found;
  longint forwards [8];
  longint reads [8];
  longint pair_edges [4];

  function automatic void probe_fail(input string message);
    $display("ERROR: probe: %s", message);
    $display("ERROR: probe at clk cycle %0d, time %0.3f ns", cycle, $realtime);
    $display("BENCH FAIL");
    $fatal(1, "scu_probe: check failed");
  endfunction

  // Index in brackets after key in an instance path, or -1. The RTL and the flattened netlist of the
  // mutant check name an instance alike apart from escaping, so the paths are matched as text.
  function automatic int index_after(input string path, input string key);
    int value;
    for (int start = 0; start + key.len() < path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        value = 0;
        for (int position = start + key.len(); position < path.len(); position++) begin
          if (path[position] == "]")
            return value;
          if (path[position] < "0" || path[position] > "9")
            return -1;
          value = value * 10 + int'(path[position] - "0");
        end
        return -1;
      end
    end
    return -1;
  endfunction

  function automatic bit contains(input string path, input string key);
    for (int start = 0; start + key.len() <= path.len(); start++)
      if (path.substr(start, start + key.len() - 1) == key)
        return 1;
    return 0;
  endfunction

endpackage

// One bank macro
// A read whose address the bank writes on the next edge meets a pending write, so its add must
// forward. Every write of a sum must lie 0 to 1,023 above the last word written to its address,
// which is the word that the add had to build on, forwarded or read.
module scu_bank_probe (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [10:0] addr_in,
  input logic [38:0] wd_in
);
  import scu_probe_pkg::*;

  int bank;
  longint read_cycle;
  logic [10:0] read_address;
  logic [38:0] written [int];

  initial begin
    int pair;
    int group;
    pair = index_after($sformatf("%m"), "g_pair[");
    group = index_after($sformatf("%m"), "g_bank[");
    bank = pair + 4 * group;
    if (pair < 0 || pair > 3 || group < 0 || group > 1)
      probe_fail($sformatf("bank macro %m has no pair and bank index"));
    banks_found++;
    read_cycle = -1;
    read_address = '0;
  end

  always @(posedge clk) begin
    longint base;

    if (ce_in === 1'b1 && we_in === 1'b0) begin
      reads[bank]++;
      read_cycle = cycle;
      read_address = addr_in;
    end

    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (read_cycle == cycle - 1 && read_address === addr_in)
        forwards[bank]++;

      if (wd_in !== '0 && !$isunknown(wd_in) && written.exists(int'(addr_in))) begin
        base = longint'(written[int'(addr_in)]);
        if (longint'(wd_in) < base || longint'(wd_in) > base + 1023)
          probe_fail($sformatf("bank %0d address %0d: write of %0d follows %0d, not one sample above it", bank,
                               addr_in, wd_in, base));
      end
      if ($isunknown({addr_in, wd_in}))
        written.delete();
      else
        written[int'(addr_in)] = wd_in;
    end
  end

endmodule

// One clock gate, counted only where it is a bank pair's gate
module scu_gate_probe (
  input logic GCLK
);
  import scu_probe_pkg::*;

  int pair;

  initial begin
    pair = -1;
    if (contains($sformatf("%m"), "].u_gate.u_icg")) begin
      pair = index_after($sformatf("%m"), "g_pair[");
      if (pair < 0 || pair > 3)
        probe_fail($sformatf("pair clock gate %m has no pair index"));
      pair_gates_found++;
    end
  end

  always @(posedge GCLK)
    if (pair >= 0)
      pair_edges[pair]++;

endmodule

// Runs and idle windows, seen at the ports
// The core is known to be IDLE from a STATUS read that shows IDLE with no CONTROL write or core reset
// near its sampling edge, until the next CONTROL write or core reset. A START written in such a window
// starts a run, and the first STATUS read with DONE after it ends the run.
module scu_probe (
  input logic        clk,
  input logic        rst_n,
  input logic [11:0] s_axi_awaddr,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic [11:0] s_axi_araddr,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready
);
  import scu_probe_pkg::*;

  localparam int MAX_RUNS = 4;
  localparam logic [2:0] STATE_IDLE = 3'd0;

  string test_name;
  int runs_expected;
  longint forwards_expected [MAX_RUNS];
  longint reads_expected [MAX_RUNS];

  int runs_judged;
  bit run_open;
  bit idle_known;
  longint idle_cycles;
  longint last_control_write;
  longint last_reset;
  longint read_handshake;
  logic [11:0] read_address;
  longint pair_edges_seen [4];

  // Expected reads and forwards per run and bank
  // In the first run of forward2000 each bank reads address 0 once per 8-bin record, two edges after
  // the read before, so every read but the first forwards (1,999 of 2,000). Its second run has
  // 16,384-bin records, where a bank comes back to an address only 4,096 edges later, so none of its
  // 32 x 2,048 reads forwards. In its third run a record's last read of a bank and the next record's
  // first read differ in address, so none of the 2,059 reads forwards. The readout reads every bank
  // 2,048 times more, and never forwards.
  initial begin
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    runs_expected = 0;
    if (test_name == "forward2000") begin
      runs_expected = 3;
      forwards_expected[0] = 1999;
      reads_expected[0] = 2000 + 2048;
      forwards_expected[1] = 0;
      reads_expected[1] = 32 * 2048 + 2048;
      forwards_expected[2] = 0;
      reads_expected[2] = 2059 + 2048;
    end
    cycle = 0;
    runs_judged = 0;
    run_open = 0;
    idle_known = 0;
    idle_cycles = 0;
    last_control_write = -100;
    last_reset = -100;
    read_handshake = -100;
    read_address = '0;
    foreach (pair_edges_seen[pair])
      pair_edges_seen[pair] = 0;
  end

  function automatic void clear_counts();
    foreach (forwards[bank]) begin
      forwards[bank] = 0;
      reads[bank] = 0;
    end
  endfunction

  function automatic void judge_run();
    runs_judged++;
    for (int bank = 0; bank < 8; bank++)
      $display("probe: run %0d bank %0d forwarded %0d of %0d reads", runs_judged, bank, forwards[bank], reads[bank]);
    $display("probe: run %0d, no pair clock edge in the %0d idle cycles so far", runs_judged, idle_cycles);
    if (runs_judged <= runs_expected)
      for (int bank = 0; bank < 8; bank++)
        if (forwards[bank] != forwards_expected[runs_judged - 1] || reads[bank] != reads_expected[runs_judged - 1])
          probe_fail($sformatf("run %0d bank %0d forwarded %0d of %0d reads, expected %0d of %0d", runs_judged,
                               bank, forwards[bank], reads[bank], forwards_expected[runs_judged - 1],
                               reads_expected[runs_judged - 1]));
  endfunction

  // Port events
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      idle_known = 0;
      run_open = 0;
      last_reset = cycle;
    end

    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_awaddr[11:2] == 10'h000) begin
      if (idle_known && s_axi_wstrb[0] && s_axi_wdata[0]) begin
        clear_counts();
        run_open = 1;
      end
      idle_known = 0;
      last_control_write = cycle;
    end

    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      read_handshake = cycle;
      read_address = s_axi_araddr;
    end

    // The read was sampled one AXI cycle before its handshake, and a START acts two edges after its
    // own handshake, so six edges of margin cover both.
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && read_address[11:2] == 10'h001) begin
      if (s_axi_rdata[2:0] == STATE_IDLE && last_control_write < read_handshake - 6 &&
          last_reset < read_handshake - 6)
        idle_known = 1;
      if (s_axi_rdata[4] && run_open) begin
        judge_run();
        run_open = 0;
      end
    end
  end

  // Pair clocks while idle
  always @(negedge clk) begin
    if (banks_found != 8 || pair_gates_found != 4)
      probe_fail($sformatf("found %0d bank macros and %0d pair clock gates, expected 8 and 4", banks_found,
                           pair_gates_found));
    for (int pair = 0; pair < 4; pair++) begin
      if (idle_known && pair_edges[pair] != pair_edges_seen[pair])
        probe_fail($sformatf("pair %0d clock ran while the core was IDLE", pair));
      pair_edges_seen[pair] = pair_edges[pair];
    end
    if (idle_known)
      idle_cycles++;
    cycle++;
  end

  // Nothing is printed here on a pass, because the run's last line must stay BENCH PASS.
  final begin
    if (idle_cycles == 0) begin
      $display("ERROR: probe: the run had no known idle cycle to judge the pair clocks in");
      $display("BENCH FAIL");
    end
    if (runs_judged < runs_expected) begin
      $display("ERROR: probe: %0d of %0d runs were judged for their forwards", runs_judged, runs_expected);
      $display("BENCH FAIL");
    end
  end

endmodule

bind scu_tb scu_probe u_probe (.*);
bind fakeram7_2048x39 scu_bank_probe u_bank_probe (.*);
bind ICGx1_ASAP7_75t_L scu_gate_probe u_gate_probe (.*);

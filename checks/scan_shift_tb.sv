// Scan shift through every chain of the stitched netlist, with the chain map as +map=FILE
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam time HALF_PERIOD = 5ns;

  // Block ports
  logic         clk = 1'b0;
  logic         axi_clk;
  logic         rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic [39:0]  adc_data = '0;
  logic         adc_start = 1'b0;
  logic [255:0] raw_in = '0;
  logic [255:0] raw_out;
  logic [127:0] pk_tdata;
  logic         pk_tvalid;
  logic         pk_tlast;
  logic         pk_tready = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // The tester drives one scan clock into both clock ports.
  assign axi_clk = clk;

  scu dut (.*);

  int    lengths [CHAINS];
  int    listed [CHAINS];
  string domains [CHAINS];
  logic  stimulus [CHAINS][];
  logic  observed [CHAINS][];
  int    longest;
  int    pattern_length;
  int    shifts;
  int    failures;

  // Chain map
  task automatic read_map();
    string path;
    string line;
    string word;
    int    file;
    int    chain;
    int    position;
    int    length;

    if (!$value$plusargs("map=%s", path)) begin
      $fatal(1, "FAIL chain map: no +map=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL chain map: cannot read %s", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      lengths[c] = -1;
      listed[c] = 0;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "# chain %d %s %d", chain, word, length) == 3) begin
        if (chain < 0 || chain >= CHAINS) begin
          $fatal(1, "FAIL chain map: chain %0d is outside 0..%0d", chain, CHAINS - 1);
        end
        lengths[chain] = length;
        domains[chain] = word;
      end else if ($sscanf(line, "%d %d %s", chain, position, word) == 3) begin
        if (chain < 0 || chain >= CHAINS || position != listed[chain]) begin
          $fatal(1, "FAIL chain map: line out of order: %s", line);
        end
        listed[chain]++;
      end
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (lengths[c] <= 0 || lengths[c] != listed[c]) begin
        $fatal(1, "FAIL chain map: chain %0d has length %0d in its header and %0d flops listed",
               c, lengths[c], listed[c]);
      end
    end
  endtask

  // Stimulus
  // Alternating bits, a walking one and a pseudo-random stretch, each as long as the longest chain
  task automatic make_patterns();
    logic [15:0] lfsr;

    longest = 0;
    foreach (lengths[c]) begin
      longest = lengths[c] > longest ? lengths[c] : longest;
    end
    pattern_length = 3 * longest;
    shifts = pattern_length + longest;
    for (int c = 0; c < CHAINS; c++) begin
      stimulus[c] = new[pattern_length];
      observed[c] = new[shifts];
      lfsr = 16'(c + 1);
      for (int n = 0; n < pattern_length; n++) begin
        if (n < longest) begin
          stimulus[c][n] = n[0];
        end else if (n < 2 * longest) begin
          // The one sits at a different place in every chain, so crossed chains show.
          stimulus[c][n] = (n - longest == (1 + 7 * c) % longest);
        end else begin
          stimulus[c][n] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // Delay and polarity with which a chain gives the pattern back, or -1 if none fits. Delays are
  // tried up to twice the longest chain, so that at least that many bits are compared.
  function automatic int returned_after(int c, output logic inverted);
    for (int delay = 1; delay <= 2 * longest; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit fits = 1;
        for (int n = delay; n < shifts && n < pattern_length + delay && fits; n++) begin
          fits = observed[c][n] === (stimulus[c][n - delay] ^ 1'(flip));
        end
        if (fits) begin
          inverted = 1'(flip);
          return delay;
        end
      end
    end
    inverted = 1'bx;
    return -1;
  endfunction

  initial begin
    read_map();
    make_patterns();

    // Shift
    // scan_in changes and scan_out is sampled in the low phase, so the bit seen before edge n is
    // the one shifted in at edge n - length.
    for (int n = 0; n < shifts; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = n < pattern_length ? stimulus[c][n] : 1'b0;
      end
      #(HALF_PERIOD / 2);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][n] = scan_out[c];
      end
      #(HALF_PERIOD / 2);
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
    end

    // Compare
    // The scan flops have only QN, so a chain of odd length gives its pattern back inverted.
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      automatic int   length = lengths[c];
      automatic logic flip = 1'(length % 2);
      automatic int   wrong = -1;
      int   delay;
      logic inverted;

      for (int n = length; n < pattern_length + length && wrong < 0; n++) begin
        if (observed[c][n] !== (stimulus[c][n - length] ^ flip)) begin
          wrong = n - length;
        end
      end
      if (wrong < 0) begin
        $display("PASS chain %2d  %s, %0d flops, %0d bits back after %0d shifts%s", c, domains[c],
                 length, pattern_length, length, flip ? ", inverted" : "");
      end else begin
        failures++;
        delay = returned_after(c, inverted);
        if (delay < 0) begin
          $display("FAIL chain %2d  %s, %0d flops, bit %0d of the pattern came back as %b, and no delay gives the pattern back",
                   c, domains[c], length, wrong, observed[c][wrong + length]);
        end else begin
          $display("FAIL chain %2d  %s, %0d flops, the pattern came back after %0d shifts%s",
                   c, domains[c], length, delay, inverted ? ", inverted" : ", not inverted");
        end
      end
    end

    if (failures == 0) begin
      $display("scan shift passed: %0d chains, %0d shifts", CHAINS, shifts);
    end else begin
      $error("scan shift failed: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule

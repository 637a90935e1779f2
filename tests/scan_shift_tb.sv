// Scan shift through every chain of a gate-level netlist
module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 11;
`else
  localparam int CHAINS = 2;
`endif

  // Scan flops in the netlist, which bounds every chain's length
  parameter int FLOPS = 1;

  // Bits compared beyond the longest possible chain
  localparam int PATTERN = 128;
  localparam int CYCLES = FLOPS + PATTERN;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  fde_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .fe_clk   (clk),
    .fe_rst_n (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  fde_chan dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  int length [CHAINS];

  // Pattern source, one xorshift state a chain
  bit [31:0] state [CHAINS];

  initial begin
    int total;
    int failures;
    int expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
    end

    // Shift
    // Each cycle samples the outputs and sets the inputs while the clock is low, so
    // that bit t leaves a chain of length L as the output of cycle t + L.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #20 clk = 1'b1;
      #20 clk = 1'b0;
    end

    // Chain lengths
    // A chain's length is the shortest delay at which every bit that had time to
    // come out came out unchanged.
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      for (int delay = 1; delay <= FLOPS && length[chain] == 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          match = seen[chain][cycle] == sent[chain][cycle - delay];
        end
        if (match) begin
          length[chain] = delay;
        end
      end

      if (length[chain] == 0) begin
        $display("chain %0d: BROKEN, no delay up to %0d flops returns the pattern", chain, FLOPS);
        failures++;
      end else if ($value$plusargs($sformatf("length%0d=%%d", chain), expected) && expected != length[chain]) begin
        $display("chain %0d: %0d flops, expected %0d", chain, length[chain], expected);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits returned exactly", chain, length[chain], CYCLES - length[chain]);
      end
      total += length[chain];
    end

    if (total != FLOPS) begin
      $display("chains hold %0d flops of the netlist's %0d", total, FLOPS);
      failures++;
    end

    $display("%s: %0d chains, %0d flops, %0d misses", failures ? "SCAN SHIFT FAIL" : "SCAN SHIFT PASS",
             CHAINS, total, failures);
    $finish;
  end

endmodule

// Estimator latency: first pilot bin accepted to the last response word written
module est_latency_tb;

  localparam real PERIOD_NS = 8.333;

  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fe_rst_n = 1'b0;

  logic [3:0] spec_valid = '0;
  logic [3:0] spec_ready;
  logic [31:0] spec_data [4];
  logic [1:0] spec_kind [4];
  logic [3:0] spec_last = '0;
  logic [3:0] eq_valid;

  // Pacing of the pilot stream: 1 sends a bin every cycle, 2 every other cycle
  int unsigned pilot_spacing = 1;

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #25.0 fe_clk = ~fe_clk;

  fde_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fe_clk      (fe_clk),
    .fe_rst_n    (fe_rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .spec0_valid (spec_valid[0]),
    .spec0_ready (spec_ready[0]),
    .spec0_data  (spec_data[0]),
    .spec0_kind  (spec_kind[0]),
    .spec0_last  (spec_last[0]),
    .spec1_valid (spec_valid[1]),
    .spec1_ready (spec_ready[1]),
    .spec1_data  (spec_data[1]),
    .spec1_kind  (spec_kind[1]),
    .spec1_last  (spec_last[1]),
    .spec2_valid (spec_valid[2]),
    .spec2_ready (spec_ready[2]),
    .spec2_data  (spec_data[2]),
    .spec2_kind  (spec_kind[2]),
    .spec2_last  (spec_last[2]),
    .spec3_valid (spec_valid[3]),
    .spec3_ready (spec_ready[3]),
    .spec3_data  (spec_data[3]),
    .spec3_kind  (spec_kind[3]),
    .spec3_last  (spec_last[3]),
    .eq0_valid   (eq_valid[0]),
    .eq0_ready   (1'b1),
    .eq0_data    (),
    .eq0_bin     (),
    .eq0_sel     (),
    .eq0_last    (),
    .eq0_err     (),
    .eq1_valid   (eq_valid[1]),
    .eq1_ready   (1'b1),
    .eq1_data    (),
    .eq1_bin     (),
    .eq1_sel     (),
    .eq1_last    (),
    .eq1_err     (),
    .eq2_valid   (eq_valid[2]),
    .eq2_ready   (1'b1),
    .eq2_data    (),
    .eq2_bin     (),
    .eq2_sel     (),
    .eq2_last    (),
    .eq2_err     (),
    .eq3_valid   (eq_valid[3]),
    .eq3_ready   (1'b1),
    .eq3_data    (),
    .eq3_bin     (),
    .eq3_sel     (),
    .eq3_last    (),
    .eq3_err     (),
    .fe_rpt_valid(1'b0),
    .fe_rpt_data (16'h0000)
  );

  // Response bank writes, seen at the macro pins
  logic [3:0] bank_write;
  assign bank_write[0] = dut.u_chan0.u_resp.u_bank0.u_macro.A_MEN & dut.u_chan0.u_resp.u_bank0.u_macro.A_WEN
                       | dut.u_chan0.u_resp.u_bank1.u_macro.A_MEN & dut.u_chan0.u_resp.u_bank1.u_macro.A_WEN;
  assign bank_write[1] = dut.u_chan1.u_resp.u_bank0.u_macro.A_MEN & dut.u_chan1.u_resp.u_bank0.u_macro.A_WEN
                       | dut.u_chan1.u_resp.u_bank1.u_macro.A_MEN & dut.u_chan1.u_resp.u_bank1.u_macro.A_WEN;
  assign bank_write[2] = dut.u_chan2.u_resp.u_bank0.u_macro.A_MEN & dut.u_chan2.u_resp.u_bank0.u_macro.A_WEN
                       | dut.u_chan2.u_resp.u_bank1.u_macro.A_MEN & dut.u_chan2.u_resp.u_bank1.u_macro.A_WEN;
  assign bank_write[3] = dut.u_chan3.u_resp.u_bank0.u_macro.A_MEN & dut.u_chan3.u_resp.u_bank0.u_macro.A_WEN
                       | dut.u_chan3.u_resp.u_bank1.u_macro.A_MEN & dut.u_chan3.u_resp.u_bank1.u_macro.A_WEN;

  longint cycle = 0;
  longint last_write [4] = '{-1, -1, -1, -1};
  int writes [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int channel = 0; channel < 4; channel++) begin
      if (bank_write[channel]) begin
        last_write[channel] <= cycle;
        writes[channel] <= writes[channel] + 1;
      end
    end
  end

  // One item on a link, held until taken; returns the cycle it was taken in
  task automatic send(input int channel, input logic [1:0] kind, input logic last, input logic [31:0] data,
                      output longint taken);
    spec_valid[channel] <= 1'b1;
    spec_kind[channel] <= kind;
    spec_last[channel] <= last;
    spec_data[channel] <= data;
    do @(posedge clk); while (!spec_ready[channel]);
    taken = cycle - 1;
    spec_valid[channel] <= 1'b0;
  endtask

  longint taken;
  longint first_bin;
  int failures = 0;

  initial begin
    void'($value$plusargs("spacing=%d", pilot_spacing));
    for (int channel = 0; channel < 4; channel++) begin
      spec_data[channel] = '0;
      spec_kind[channel] = '0;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    fe_rst_n <= 1'b1;
    repeat (10) @(posedge clk);

    // Pilot table: 1/P(k) = 1.0 in Q2.14
    send(0, 2'd2, 1'b0, 32'h0100_0000, taken);
    for (int word = 0; word < 512; word++) begin
      send(0, 2'd2, word == 511, 32'h4000_0000, taken);
    end
    repeat (200) @(posedge clk);

    // One pilot at a time, so there is no contention
    for (int channel = 0; channel < 4; channel++) begin
      int writes_before;
      writes_before = writes[channel];
      for (int bin = 0; bin < 512; bin++) begin
        send(channel, 2'd1, bin == 511, {16'(bin * 37), 16'(bin * 11)}, taken);
        if (bin == 0) begin
          first_bin = taken;
        end
        repeat (pilot_spacing - 1) @(posedge clk);
      end
      repeat (1000) @(posedge clk);
      if (writes[channel] - writes_before != 512) begin
        $display("channel %0d: %0d response words written, expected 512", channel, writes[channel] - writes_before);
        failures++;
      end
      $display("LATENCY channel %0d %0d", channel, last_write[channel] - first_bin);
    end

    $display("DONE failures %0d", failures);
    $finish;
  end

  initial begin
    #5ms;
    $display("DONE watchdog");
    $finish;
  end

endmodule

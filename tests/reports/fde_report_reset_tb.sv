// Core reset with the report crossing's pointers off zero, judged at the ports of fde_top

`timescale 1ns / 1ps

module fde_report_reset_tb;

  localparam int CHANNELS = 4;
  localparam int BLOCK = 512;
  localparam int EARLY_REPORTS = 17;
  localparam int REPORT_GAP = 2;
  localparam int REPORT_WAIT = 200;
  localparam int TABLE_WAIT = 50;
  localparam int OUTPUT_WAIT = 1000;
  localparam int DRAIN_CYCLES = 200;
  localparam int RUN_LIMIT = 60000;
  localparam int MAX_ERRORS = 20;
  localparam real DRIVE_DELAY = 1.0;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_PILOT = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  typedef struct packed {
    logic [8:0] bin;
    logic sel;
    logic last;
    logic err;
  } item_t;

  // Clocks and resets
  real period_ns = 8.333;
  logic clk = 0;
  logic fe_clk = 0;
  logic rst_n = 1;
  logic fe_rst_n = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #25.0 fe_clk = ~fe_clk;
  end

  // Design under test
  logic [CHANNELS-1:0] spec_valid = '0;
  logic [CHANNELS-1:0] spec_ready;
  logic [CHANNELS-1:0][31:0] spec_data = '0;
  logic [CHANNELS-1:0][1:0] spec_kind = '0;
  logic [CHANNELS-1:0] spec_last = '0;
  logic [CHANNELS-1:0] eq_valid;
  logic [CHANNELS-1:0][31:0] eq_data;
  logic [CHANNELS-1:0][8:0] eq_bin;
  logic [CHANNELS-1:0] eq_sel;
  logic [CHANNELS-1:0] eq_last;
  logic [CHANNELS-1:0] eq_err;
  logic fe_rpt_valid = 0;
  logic [15:0] fe_rpt_data = '0;
  logic [10:0] scan_out;

`define FDE_LINK(c) \
    .spec``c``_valid(spec_valid[c]), .spec``c``_ready(spec_ready[c]), .spec``c``_data(spec_data[c]), \
    .spec``c``_kind(spec_kind[c]), .spec``c``_last(spec_last[c]), \
    .eq``c``_valid(eq_valid[c]), .eq``c``_ready(1'b1), .eq``c``_data(eq_data[c]), \
    .eq``c``_bin(eq_bin[c]), .eq``c``_sel(eq_sel[c]), .eq``c``_last(eq_last[c]), .eq``c``_err(eq_err[c]),

  fde_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_clk(fe_clk),
    .fe_rst_n(fe_rst_n),
    `FDE_LINK(0)
    `FDE_LINK(1)
    `FDE_LINK(2)
    `FDE_LINK(3)
    .fe_rpt_valid(fe_rpt_valid),
    .fe_rpt_data(fe_rpt_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(11'd0),
    .scan_out(scan_out)
  );

`undef FDE_LINK

  // Run state
  int reset_cycles = 2;
  int cycle = 0;
  int errors = 0;
  bit ending = 0;
  bit core_reset = 0;
  int links_done = 0;
  int received [CHANNELS];
  item_t expected [CHANNELS][$];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void finish_run();
    if (ending)
      return;
    ending = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    if (ending)
      return;
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("[%0d] %0d errors, run stopped", cycle, errors);
      finish_run();
    end
  endfunction

  function automatic string show(item_t item);
    return $sformatf("bin %03h sel %0d last %0d err %0d", item.bin, item.sel, item.last, item.err);
  endfunction

  // Expected items of one B block
  // Every bin j sends X1 of bin (512 - j) mod 512, then X2 of bin j, with last on the X2 of bin 511
  function automatic void expect_block(int c, bit err);
    for (int j = 0; j < BLOCK; j++) begin
      item_t first;
      item_t second;
      first.bin = 9'(BLOCK - j);
      first.sel = 0;
      first.last = 0;
      first.err = err;
      second.bin = 9'(j);
      second.sel = 1;
      second.last = j == BLOCK - 1;
      second.err = err;
      expected[c].push_back(first);
      expected[c].push_back(second);
    end
  endfunction

  // Output checker
  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      item_t got;
      got.bin = eq_bin[c];
      got.sel = eq_sel[c];
      got.last = eq_last[c];
      got.err = eq_err[c];

      if (core_reset) begin
        if (spec_ready[c] || eq_valid[c])
          fail($sformatf("channel %0d: spec_ready %0d and eq_valid %0d during the core reset", c, spec_ready[c],
                         eq_valid[c]));
      end else if (rst_n && eq_valid[c]) begin
        if (expected[c].size() == 0)
          fail($sformatf("channel %0d item %0d: no item expected, got %s", c, received[c], show(got)));
        else if (got != expected[c][0])
          fail($sformatf("channel %0d item %0d: expected %s, got %s", c, received[c], show(expected[c][0]), show(got)));
        if (expected[c].size() != 0)
          void'(expected[c].pop_front());
        received[c]++;
      end
    end
  end

  // Link items
  // Inputs change DRIVE_DELAY after a clock edge, clear of the design's sampling edge
  task automatic send_item(int c, logic [1:0] kind, logic last, logic [31:0] value);
    spec_valid[c] = 1;
    spec_kind[c] = kind;
    spec_last[c] = last;
    spec_data[c] = value;
    do
      @(posedge clk);
    while (!spec_ready[c]);
    #(DRIVE_DELAY);
    spec_valid[c] = 0;
  endtask

  // Unit table, so that every estimate made after the load is good
  task automatic load_table(int c);
    send_item(c, KIND_CONFIG, 0, 32'h0100_0000);
    for (int k = 0; k < BLOCK; k++)
      send_item(c, KIND_CONFIG, k == BLOCK - 1, 32'h4000_0000);
  endtask

  // Pilot, then a full A and B block of one frame
  task automatic send_frame(int c);
    for (int k = 0; k < BLOCK; k++)
      send_item(c, KIND_PILOT, k == BLOCK - 1, {16'(1000 + 100 * c), 16'(k)});
    for (int block = 0; block < 2; block++)
      for (int k = 0; k < BLOCK; k++)
        send_item(c, KIND_DATA, k == BLOCK - 1, {16'(k * 3), 16'(500 - k)});
    links_done++;
  endtask

  task automatic send_frames();
    links_done = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int link = c;
      fork
        send_frame(link);
      join_none
    end
    do
      @(posedge clk);
    while (links_done < CHANNELS);
  endtask

  // Front-end reports, one fe_clk cycle each
  task automatic send_report(logic [15:0] value);
    @(posedge fe_clk);
    #(DRIVE_DELAY);
    fe_rpt_valid = 1;
    fe_rpt_data = value;
    @(posedge fe_clk);
    #(DRIVE_DELAY);
    fe_rpt_valid = 0;
    repeat (REPORT_GAP - 1) @(posedge fe_clk);
  endtask

  task automatic wait_outputs();
    int start = cycle;
    bit done;
    do begin
      @(posedge clk);
      done = 1;
      for (int c = 0; c < CHANNELS; c++)
        done &= expected[c].size() == 0;
    end while (!done && cycle - start < OUTPUT_WAIT);
    for (int c = 0; c < CHANNELS; c++)
      if (expected[c].size() != 0)
        fail($sformatf("channel %0d: %0d items missing, next expected %s", c, expected[c].size(),
                       show(expected[c][0])));
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > RUN_LIMIT) begin
      $display("[%0d] run limit reached", cycle);
      fail("watchdog expired");
      finish_run();
    end
  end

  // Run sequence
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if (reset_cycles < 2)
      fail($sformatf("reset of %0d clk cycles is below the specification's minimum of two", reset_cycles));

    // Both domains from reset
    // The resets fall after time 0, because registers take an asynchronous reset only on its edge
    #1;
    rst_n = 0;
    fe_rst_n = 0;
    repeat (4) @(posedge fe_clk);
    #(DRIVE_DELAY);
    fe_rst_n = 1;
    repeat (8) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1;
    repeat (8) @(posedge fe_clk);

    // Reports before the core reset
    // Seventeen reports move both FIFO pointers off zero and leave a frame start of some channel in
    // every one of the eight entries. None of them may come out again after the reset.
    for (int k = 0; k < EARLY_REPORTS; k++)
      send_report({2'(k), 2'd0, 12'(k)});
    repeat (REPORT_WAIT) @(posedge clk);

    // Core reset alone
    #(DRIVE_DELAY);
    rst_n = 0;
    core_reset = 1;
    repeat (reset_cycles) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1;
    core_reset = 0;
    $display("[%0d] rst_n released after %0d clk cycles, %0d reports sent before it", cycle, reset_cycles,
             EARLY_REPORTS);

    // First frame after the reset, with no report since
    // The frame numbering is unknown, so every bin of every channel is flagged.
    for (int c = 0; c < CHANNELS; c++)
      expect_block(c, 1);
    load_table(0);
    repeat (TABLE_WAIT) @(posedge clk);
    send_frames();
    wait_outputs();
    $display("[%0d] first frame after the core reset checked", cycle);

    // First reports after the reset
    // Channel 0 starts frame 9, with high frame bits set. Channel 1 loses lock on frame 9 after
    // its start, and channel 2 before it, so that the start clears the flag. Channel 3 starts
    // frame 12, which lock lost on channel 2 and the two ignored event codes must leave unflagged.
    send_report(16'h00a9);
    send_report(16'h4009);
    send_report(16'h5009);
    send_report(16'h9009);
    send_report(16'h8009);
    send_report(16'hc00c);
    send_report(16'h900c);
    send_report(16'he00c);
    send_report(16'hf00c);
    repeat (REPORT_WAIT) @(posedge clk);

    expect_block(0, 0);
    expect_block(1, 1);
    expect_block(2, 0);
    expect_block(3, 0);
    send_frames();
    wait_outputs();
    $display("[%0d] second frame after the core reset checked", cycle);

    repeat (DRAIN_CYCLES) @(posedge clk);
    $display("[%0d] outputs %0d %0d %0d %0d checked", cycle, received[0], received[1], received[2], received[3]);
    finish_run();
  end

endmodule

// Four-state check of the top's control outputs after reset
`timescale 1ns / 1ps

module xstate_tb;

  localparam real PERIOD_NS = 8.333;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int CHANNELS = 4;
  localparam int SCAN_CHAINS = 11;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int BLOCK_BINS = 24;
  localparam int TIMEOUT_CYCLES = 20000;

  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n;
  logic fe_rst_n;

  logic [CHANNELS-1:0] spec_valid = '0;
  logic [CHANNELS-1:0] spec_ready;
  logic [31:0] spec_data [CHANNELS];
  logic [1:0] spec_kind [CHANNELS];
  logic [CHANNELS-1:0] spec_last;
  logic [CHANNELS-1:0] eq_valid;
  logic [CHANNELS-1:0] eq_ready = '1;
  logic [CHANNELS-1:0] eq_sel;
  logic [CHANNELS-1:0] eq_last;
  logic [CHANNELS-1:0] eq_err;
  logic fe_rpt_valid = 1'b0;
  logic [15:0] fe_rpt_data = '0;

  // Without a reset every register starts unknown, which the check must catch
  bit hold_off_reset = 0;

  // Drive the payload unknown while valid is low, as a sender may
  bit idle_unknown = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #25.0 fe_clk = ~fe_clk;

  fde_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fe_clk       (fe_clk),
    .fe_rst_n     (fe_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ({SCAN_CHAINS{1'b0}}),
    .scan_out     (),
    .fe_rpt_valid (fe_rpt_valid),
    .fe_rpt_data  (fe_rpt_data),
    .spec0_valid  (spec_valid[0]),
    .spec0_ready  (spec_ready[0]),
    .spec0_data   (spec_data[0]),
    .spec0_kind   (spec_kind[0]),
    .spec0_last   (spec_last[0]),
    .spec1_valid  (spec_valid[1]),
    .spec1_ready  (spec_ready[1]),
    .spec1_data   (spec_data[1]),
    .spec1_kind   (spec_kind[1]),
    .spec1_last   (spec_last[1]),
    .spec2_valid  (spec_valid[2]),
    .spec2_ready  (spec_ready[2]),
    .spec2_data   (spec_data[2]),
    .spec2_kind   (spec_kind[2]),
    .spec2_last   (spec_last[2]),
    .spec3_valid  (spec_valid[3]),
    .spec3_ready  (spec_ready[3]),
    .spec3_data   (spec_data[3]),
    .spec3_kind   (spec_kind[3]),
    .spec3_last   (spec_last[3]),
    .eq0_valid    (eq_valid[0]),
    .eq0_ready    (eq_ready[0]),
    .eq0_data     (),
    .eq0_bin      (),
    .eq0_sel      (eq_sel[0]),
    .eq0_last     (eq_last[0]),
    .eq0_err      (eq_err[0]),
    .eq1_valid    (eq_valid[1]),
    .eq1_ready    (eq_ready[1]),
    .eq1_data     (),
    .eq1_bin      (),
    .eq1_sel      (eq_sel[1]),
    .eq1_last     (eq_last[1]),
    .eq1_err      (eq_err[1]),
    .eq2_valid    (eq_valid[2]),
    .eq2_ready    (eq_ready[2]),
    .eq2_data     (),
    .eq2_bin      (),
    .eq2_sel      (eq_sel[2]),
    .eq2_last     (eq_last[2]),
    .eq2_err      (eq_err[2]),
    .eq3_valid    (eq_valid[3]),
    .eq3_ready    (eq_ready[3]),
    .eq3_data     (),
    .eq3_bin      (),
    .eq3_sel      (eq_sel[3]),
    .eq3_last     (eq_last[3]),
    .eq3_err      (eq_err[3])
  );

  // Control outputs under check
  localparam int SIGNALS = 5;
  string signal_names [SIGNALS] = '{"spec_ready", "eq_valid", "eq_sel", "eq_last", "eq_err"};

  function automatic logic [CHANNELS-1:0] control(int index);
    case (index)
      0: return spec_ready;
      1: return eq_valid;
      2: return eq_sel;
      3: return eq_last;
      default: return eq_err;
    endcase
  endfunction

  bit checking = 0;
  int edges = 0;
  int unknowns = 0;
  int reported = 0;
  int accepted [CHANNELS];
  int delivered [CHANNELS];

  // Check on every clk edge, from the third edge in reset on
  always @(posedge clk) begin : check
    logic [CHANNELS-1:0] value;
    if (checking) begin
      edges++;
      for (int index = 0; index < SIGNALS; index++) begin
        value = control(index);
        for (int c = 0; c < CHANNELS; c++) begin
          if (value[c] !== 1'b0 && value[c] !== 1'b1) begin
            unknowns++;
            if (reported < 20) begin
              reported++;
              $display("UNKNOWN %s%0d is %b at %0.1f ns, edge %0d", signal_names[index], c, value[c],
                       $realtime, edges);
            end
          end
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (spec_valid[c] === 1'b1 && spec_ready[c] === 1'b1)
          accepted[c]++;
        if (eq_valid[c] === 1'b1 && eq_ready[c] === 1'b1)
          delivered[c]++;
      end
      // Without a reset the netlist simulates slowly, so we stop once the outcome is clear
      if (unknowns >= 100)
        finish_run();
    end
  end

  // Link items
  task automatic idle_link(int c);
    spec_valid[c] = 1'b0;
    spec_data[c] = idle_unknown ? 'x : '0;
    spec_kind[c] = idle_unknown ? 'x : '0;
    spec_last[c] = idle_unknown ? 1'bx : 1'b0;
  endtask

  task automatic send(int c, logic [1:0] kind, logic [31:0] data, logic last);
    int waited = 0;
    spec_valid[c] = 1'b1;
    spec_kind[c] = kind;
    spec_data[c] = data;
    spec_last[c] = last;
    do begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $display("STALL link %0d never took an item of kind %0d", c, kind);
        finish_run();
      end
    end while (spec_ready[c] !== 1'b1);
    #(DRIVE_DELAY_NS);
    idle_link(c);
  endtask

  task automatic send_block(int c, logic [1:0] kind, int count, int gap);
    for (int bin = 0; bin < count; bin++) begin
      send(c, kind, {16'(bin * 37 + c), 16'(bin * 11 - c)}, bin == count - 1);
      repeat (gap) @(posedge clk);
      #(DRIVE_DELAY_NS);
    end
  endtask

  task automatic send_report(int c, int event_kind, int frame);
    @(posedge fe_clk);
    #(DRIVE_DELAY_NS);
    fe_rpt_valid = 1'b1;
    fe_rpt_data = {2'(c), 2'(event_kind), 12'(frame)};
    @(posedge fe_clk);
    #(DRIVE_DELAY_NS);
    fe_rpt_valid = 1'b0;
    fe_rpt_data = idle_unknown ? 'x : '0;
  endtask

  // One channel's traffic: a packet, a reserved item, a pilot on some, then a short A and B block
  task automatic traffic(int c);
    case (c)
      0: begin
        // A table load cut short at four words leaves the table invalid
        send(c, 2'd2, 32'h0100_0000, 1'b0);
        for (int word = 0; word < 4; word++)
          send(c, 2'd2, 32'h4000_0000, word == 3);
      end
      1: send(c, 2'd2, 32'h0300_0001, 1'b1);
      default: send(c, 2'd2, 32'h0200_0020, 1'b1);
    endcase
    send(c, 2'd3, 32'h0, 1'b0);

    // Pilots on two channels only, since the estimator takes them one at a time.
    // Channel 3's pilot ends early and is padded.
    if (c == 0)
      send_block(c, 2'd1, 512, 0);
    if (c == 3)
      send_block(c, 2'd1, 64, 0);

    send_block(c, 2'd0, BLOCK_BINS, 5);
    send_block(c, 2'd0, BLOCK_BINS, 5);
  endtask

  task automatic finish_run();
    int starved = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: %0d items accepted, %0d equalized items delivered", c, accepted[c], delivered[c]);
      if (delivered[c] == 0)
        starved++;
    end
    $display("XSTATE edges %0d signals %0d unknown %0d", edges, SIGNALS * CHANNELS, unknowns);
    if (unknowns == 0 && starved == 0 && edges > 0)
      $display("XSTATE PASS");
    else
      $display("XSTATE FAIL");
    $finish;
  endtask

  // Channel 2 sees backpressure on its equalized link
  always @(posedge clk) begin
    if (checking)
      eq_ready[2] <= $urandom_range(0, 2) != 0;
  end

  initial begin
    hold_off_reset = $test$plusargs("hold_off_reset");
    idle_unknown = $test$plusargs("idle_unknown");
    for (int c = 0; c < CHANNELS; c++) begin
      idle_link(c);
      accepted[c] = 0;
      delivered[c] = 0;
    end

    // The resets stay unknown until here, since one that starts at 0 clears the registers
    // at time zero, with +hold_off_reset too
    rst_n = hold_off_reset;
    fe_rst_n = hold_off_reset;

    // Reset both domains
    repeat (2) @(posedge clk);
    #(DRIVE_DELAY_NS);
    checking = 1;
    repeat (RESET_CYCLES - 2) @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    @(posedge fe_clk);
    #(DRIVE_DELAY_NS);
    fe_rst_n = 1'b1;

    // Idle, with frame-start reports for frame 1 on every channel
    for (int c = 0; c < CHANNELS; c++)
      send_report(c, 0, 1);
    repeat (IDLE_CYCLES) @(posedge clk);
    #(DRIVE_DELAY_NS);

    // Traffic on all four links at once
    fork
      traffic(0);
      traffic(1);
      traffic(2);
      traffic(3);
    join

    // Drain
    repeat (300) @(posedge clk);
    finish_run();
  end

endmodule

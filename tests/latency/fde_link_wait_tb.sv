// B bin latency behind a short pilot's padding or a cut packet, judged at the ports of fde_top, and the
// estimator latency of a pilot that cuts its own link's packet, judged at the response banks' macro pins

`timescale 1ns / 1ps

module fde_link_wait_tb;

  localparam int CYCLES = fde_pkg::CYCLES_PER_BIN;
  localparam int CHANNELS = 4;
  localparam int BLOCK = 512;
  localparam int LATENCY_LIMIT = 2 * CYCLES + 22;
  localparam int LATENCY_BOUND = 64;
  localparam int CUT_EARLIEST = CYCLES + 29;
  localparam int CUT_LATEST = 2 * CYCLES + 28;
  localparam int PILOT_WINDOW = 520;
  localparam int LEAD_CYCLES = 16;
  localparam int PAD_CYCLES = 500;
  localparam int ESTIMATE_BOUND = 530;
  localparam int QUIET_CYCLES = 700;
  localparam logic [31:0] OPEN_NOISE_HEADER = 32'h0200_0001;

  // Link under test, 0 unless +link=N (pilot_cut, packet_cut and pilot_estimate only)
  int link = 0;
  // Cycles between the header's acceptance and the cutting B bin's offer in packet_cut (+cut_delay=N)
  int cut_delay = 0;
  localparam int TABLE_WAIT = 50;
  localparam int REPORT_WAIT = 200;
  localparam int FRAME_WAIT = 2000;
  localparam int OUTPUT_WAIT = 4000;
  localparam int DRAIN_CYCLES = 200;
  localparam int RUN_LIMIT = 40000;
  localparam int MAX_ERRORS = 20;
  localparam int NEVER = -1000000;
  localparam real DRIVE_DELAY = 1.0;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_PILOT = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [31:0] NOISE_HEADER = 32'h0200_0100;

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
  logic spec_valid [CHANNELS];
  logic spec_ready [CHANNELS];
  logic [31:0] spec_data [CHANNELS];
  logic [1:0] spec_kind [CHANNELS];
  logic spec_last [CHANNELS];
  logic eq_valid [CHANNELS];
  logic [31:0] eq_data [CHANNELS];
  logic [8:0] eq_bin [CHANNELS];
  logic eq_sel [CHANNELS];
  logic eq_last [CHANNELS];
  logic eq_err [CHANNELS];
  logic fe_rpt_valid = 0;
  logic [15:0] fe_rpt_data = '0;
  logic [10:0] scan_out;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      spec_valid[c] = 0;
      spec_data[c] = '0;
      spec_kind[c] = KIND_DATA;
      spec_last[c] = 0;
    end
  end

  fde_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_clk(fe_clk),
    .fe_rst_n(fe_rst_n),
    .spec0_valid(spec_valid[0]),
    .spec0_ready(spec_ready[0]),
    .spec0_data(spec_data[0]),
    .spec0_kind(spec_kind[0]),
    .spec0_last(spec_last[0]),
    .eq0_valid(eq_valid[0]),
    .eq0_ready(1'b1),
    .eq0_data(eq_data[0]),
    .eq0_bin(eq_bin[0]),
    .eq0_sel(eq_sel[0]),
    .eq0_last(eq_last[0]),
    .eq0_err(eq_err[0]),
    .spec1_valid(spec_valid[1]),
    .spec1_ready(spec_ready[1]),
    .spec1_data(spec_data[1]),
    .spec1_kind(spec_kind[1]),
    .spec1_last(spec_last[1]),
    .eq1_valid(eq_valid[1]),
    .eq1_ready(1'b1),
    .eq1_data(eq_data[1]),
    .eq1_bin(eq_bin[1]),
    .eq1_sel(eq_sel[1]),
    .eq1_last(eq_last[1]),
    .eq1_err(eq_err[1]),
    .spec2_valid(spec_valid[2]),
    .spec2_ready(spec_ready[2]),
    .spec2_data(spec_data[2]),
    .spec2_kind(spec_kind[2]),
    .spec2_last(spec_last[2]),
    .eq2_valid(eq_valid[2]),
    .eq2_ready(1'b1),
    .eq2_data(eq_data[2]),
    .eq2_bin(eq_bin[2]),
    .eq2_sel(eq_sel[2]),
    .eq2_last(eq_last[2]),
    .eq2_err(eq_err[2]),
    .spec3_valid(spec_valid[3]),
    .spec3_ready(spec_ready[3]),
    .spec3_data(spec_data[3]),
    .spec3_kind(spec_kind[3]),
    .spec3_last(spec_last[3]),
    .eq3_valid(eq_valid[3]),
    .eq3_ready(1'b1),
    .eq3_data(eq_data[3]),
    .eq3_bin(eq_bin[3]),
    .eq3_sel(eq_sel[3]),
    .eq3_last(eq_last[3]),
    .eq3_err(eq_err[3]),
    .fe_rpt_valid(fe_rpt_valid),
    .fe_rpt_data(fe_rpt_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(11'd0),
    .scan_out(scan_out)
  );

  // Run state
  string case_name = "";
  int cycle = 0;
  int errors = 0;
  bit ending = 0;
  bit measuring = 0;
  int origin = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void finish_run();
    if (ending)
      return;
    ending = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", case_name, errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (ending)
      return;
    errors++;
    $display("[%0d] ERROR %s: %s", cycle, case_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("[%0d] %0d errors, run stopped", cycle, errors);
      finish_run();
    end
  endfunction

  // Link items
  // An item is offered from the drive point ahead of edge `at` (or at once, if that has passed) and
  // held until it is taken. Inputs change DRIVE_DELAY after a clock edge, clear of the sampling edge.
  task automatic offer(int c, logic [1:0] kind, logic last, logic [31:0] value, int at);
    while (cycle < at) begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end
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

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // Unit table, so that an estimate from a full pilot is good
  task automatic load_table();
    offer(0, KIND_CONFIG, 0, 32'h0100_0000, cycle);
    for (int k = 0; k < BLOCK; k++)
      offer(0, KIND_CONFIG, k == BLOCK - 1, 32'h4000_0000, cycle);
  endtask

  task automatic send_pilot(int c);
    for (int k = 0; k < BLOCK; k++)
      offer(c, KIND_PILOT, k == BLOCK - 1, {16'(1000 + 100 * c), 16'(k)}, cycle);
  endtask

  task automatic send_block(int c);
    for (int k = 0; k < BLOCK; k++)
      offer(c, KIND_DATA, k == BLOCK - 1, {16'(k * 3), 16'(500 - k)}, cycle);
  endtask

  task automatic send_report(logic [15:0] value);
    @(posedge fe_clk);
    #(DRIVE_DELAY);
    fe_rpt_valid = 1;
    fe_rpt_data = value;
    @(posedge fe_clk);
    #(DRIVE_DELAY);
    fe_rpt_valid = 0;
  endtask

  // Good frame on channel 0
  int frame_items = 0;
  int frame_flagged = 0;
  int frame_last = 0;

  always @(posedge clk) begin
    if (rst_n && !measuring && eq_valid[0]) begin
      frame_items++;
      frame_flagged += eq_err[0];
      frame_last += eq_last[0];
    end
  end

  task automatic send_good_frame();
    send_report(16'h0001);
    idle(REPORT_WAIT);
    send_pilot(0);
    send_block(0);
    send_block(0);
    for (int k = 0; k < FRAME_WAIT && frame_items < 2 * BLOCK; k++)
      idle(1);
    idle(DRAIN_CYCLES);
    if (frame_items != 2 * BLOCK || frame_flagged != 0 || frame_last != 1)
      fail($sformatf("good frame gave %0d items, %0d flagged and %0d with last, expected %0d, 0 and 1",
                     frame_items, frame_flagged, frame_last, 2 * BLOCK));
  endtask

  // Hold-off bound on the link under test
  // A pilot is forwarded as 512 bins, padding included, within 520 cycles of its first item, or of
  // the end of another link's pilot that was granted ahead of it. The link may hold data off until
  // then. After that it must take a data item within one bin period of the latest of that end, the
  // item's offer and the period that follows the previous data item.
  int other_pilot_at = NEVER;
  int pilot_at = NEVER;
  int data_at = NEVER;
  int data_items = 0;
  int b_at = NEVER;
  int hold_end = NEVER;
  int offered_at = NEVER;
  int deadline = 0;
  bit waiting = 0;
  bit late = 0;
  int worst_wait = 0;

  // An item of another kind that ends a pilot early is taken, and nothing after it until the
  // pilot has been padded to 512 bins, which takes at least PAD_CYCLES from its first item
  int pilot_first_at = NEVER;
  int pilot_items = 0;
  int cut_at = NEVER;

  function automatic int later(int a, int b);
    return a > b ? a : b;
  endfunction

  always @(posedge clk) begin
    if (measuring && spec_valid[1] && spec_ready[1] && spec_kind[1] == KIND_PILOT && other_pilot_at == NEVER) begin
      other_pilot_at = cycle;
      hold_end = later(hold_end, other_pilot_at + PILOT_WINDOW);
    end

    if (measuring && spec_valid[link]) begin
      if (!waiting) begin
        waiting = 1;
        late = 0;
        offered_at = cycle;
        deadline = later(later(offered_at, hold_end), data_at + CYCLES) + CYCLES;
      end
      if (!late && !spec_ready[link] && cycle >= deadline) begin
        late = 1;
        fail($sformatf("kind %0d item offered at edge %0d still untaken at edge %0d", spec_kind[link],
                       offered_at - origin, cycle - origin));
      end
      if (spec_ready[link]) begin
        waiting = 0;
        worst_wait = later(worst_wait, cycle - offered_at);
        $display("[%0d] spec%0d kind %0d taken, offered at %0d", cycle - origin, link, spec_kind[link],
                 offered_at - origin);
        if (cut_at != NEVER && cycle < pilot_first_at + PAD_CYCLES)
          fail($sformatf("kind %0d item taken at edge %0d behind the item that ended a pilot at edge %0d, while it is padded",
                         spec_kind[link], cycle - origin, cut_at - origin));
        if (spec_kind[link] == KIND_PILOT) begin
          if (pilot_items == 0)
            pilot_first_at = cycle;
          pilot_items = spec_last[link] ? 0 : pilot_items + 1;
          cut_at = NEVER;
        end else if (pilot_items != 0) begin
          cut_at = cycle;
          pilot_items = 0;
        end
        if (spec_kind[link] == KIND_PILOT) begin
          pilot_at = cycle;
          hold_end = later(pilot_at, hold_end) + PILOT_WINDOW;
        end else if (spec_kind[link] == KIND_DATA) begin
          data_at = cycle;
          data_items++;
          if (data_items == 2)
            b_at = cycle;
        end
      end
    end
  end

  // Response bank writes, seen at the macro pins of each partition's two banks
  // The probe reaches inside the design, so it is built only with BANK_PROBE defined
  // (scripts/link_wait.sh); without it the pilot_estimate case fails.
  int bank_writes = 0;
  int last_bank_write = NEVER;
`ifdef BANK_PROBE
  localparam bit BANK_PROBED = 1;
  logic [CHANNELS-1:0] bank_write;
  assign bank_write[0] = dut.u_chan0.u_resp.u_bank0.u_macro.A_MEN & dut.u_chan0.u_resp.u_bank0.u_macro.A_WEN
                       | dut.u_chan0.u_resp.u_bank1.u_macro.A_MEN & dut.u_chan0.u_resp.u_bank1.u_macro.A_WEN;
  assign bank_write[1] = dut.u_chan1.u_resp.u_bank0.u_macro.A_MEN & dut.u_chan1.u_resp.u_bank0.u_macro.A_WEN
                       | dut.u_chan1.u_resp.u_bank1.u_macro.A_MEN & dut.u_chan1.u_resp.u_bank1.u_macro.A_WEN;
  assign bank_write[2] = dut.u_chan2.u_resp.u_bank0.u_macro.A_MEN & dut.u_chan2.u_resp.u_bank0.u_macro.A_WEN
                       | dut.u_chan2.u_resp.u_bank1.u_macro.A_MEN & dut.u_chan2.u_resp.u_bank1.u_macro.A_WEN;
  assign bank_write[3] = dut.u_chan3.u_resp.u_bank0.u_macro.A_MEN & dut.u_chan3.u_resp.u_bank0.u_macro.A_WEN
                       | dut.u_chan3.u_resp.u_bank1.u_macro.A_MEN & dut.u_chan3.u_resp.u_bank1.u_macro.A_WEN;

  always @(posedge clk) begin
    if (measuring && pilot_first_at != NEVER && bank_write[link]) begin
      bank_writes++;
      last_bank_write = cycle;
    end
  end
`else
  localparam bit BANK_PROBED = 0;
`endif

  // Equalized items of the B bin
  int first_at = NEVER;
  int second_at = NEVER;
  int latency = -1;

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++)
      if (measuring && c != link && eq_valid[c])
        fail($sformatf("unexpected item on eq%0d, bin %03h sel %0d", c, eq_bin[c], eq_sel[c]));

    if (measuring && eq_valid[link]) begin
      string item;
      item = $sformatf("bin %03h sel %0d last %0d err %0d", eq_bin[link], eq_sel[link], eq_last[link], eq_err[link]);
      $display("[%0d] eq%0d %s", cycle - origin, link, item);
      if (b_at == NEVER)
        fail($sformatf("eq%0d item before the B bin was taken: %s", link, item));
      else if (!eq_sel[link]) begin
        if (first_at != NEVER || eq_bin[link] != 9'd0 || eq_last[link] || !eq_err[link])
          fail({"X1 expected once, as bin 000 last 0 err 1, got ", item});
        first_at = cycle;
      end else begin
        if (second_at != NEVER || eq_bin[link] != 9'd0 || !eq_last[link] || !eq_err[link])
          fail({"X2 expected once, as bin 000 last 1 err 1, got ", item});
        if (first_at == NEVER)
          fail("X2 came before X1");
        if (second_at == NEVER) begin
          second_at = cycle;
          latency = cycle - b_at;
        end
      end
    end
  end

  // Cases
  // The short pilot and its A1 and B1 bins go on link 0 from edge 0 on. In forward_wait link 1
  // starts a full pilot first, so the short pilot waits for the forward port.
  task automatic play_items(bit back_to_back);
    offer(link, KIND_PILOT, 1, 32'h0400_0000, origin);
    offer(link, KIND_DATA, 1, 32'h0100_0200, back_to_back ? cycle : origin + CYCLES);
    offer(link, KIND_DATA, 1, 32'h0300_0400, back_to_back ? cycle : origin + 2 * CYCLES);
  endtask

  // In pilot_cut the pilot has four bins and no last, and two reserved items end it, offered back
  // to back, ahead of the A1 and B1 bins
  task automatic play_cut();
    for (int k = 0; k < 4; k++)
      offer(link, KIND_PILOT, 0, 32'h0400_0000 + k, origin);
    offer(link, 2'd3, 0, 32'h0, cycle);
    offer(link, 2'd3, 0, 32'h0, cycle);
    offer(link, KIND_DATA, 1, 32'h0100_0200, cycle);
    offer(link, KIND_DATA, 1, 32'h0300_0400, cycle);
  endtask

  // In packet_cut a noise-loading header for the link's own channel follows an A bin, and the B bin
  // right behind it cuts the packet. The B bin has left the link long before its X2 item, so one
  // more A bin offered then must be taken within a bin period, as any other. A link still waiting
  // for the abort's acknowledge fails here instead of hanging the run.
  task automatic play_packet_cut();
    int offered;

    offer(link, KIND_DATA, 1, 32'h0100_0200, origin);
    offer(link, KIND_CONFIG, 0, NOISE_HEADER, cycle);
    offer(link, KIND_DATA, 1, 32'h0300_0400, cycle + cut_delay);
    while (second_at == NEVER && cycle - b_at < OUTPUT_WAIT)
      idle(1);

    offered = cycle;
    fork
      offer(link, KIND_DATA, 1, 32'h0500_0600, offered);
    join_none
    while (data_items < 3 && cycle - offered <= CYCLES)
      idle(1);
    if (data_items < 3)
      fail($sformatf("A bin offered at edge %0d after the cutting B bin still untaken at edge %0d",
                     offered - origin, cycle - origin));
  endtask

  // In pilot_estimate a noise-loading header leaves the link's own packet open, and a full pilot,
  // offered item by item as soon as the link takes them, cuts it with its first bin. An A1 bin of
  // one item follows at once, and the B1 bin is held back until ESTIMATE_BOUND cycles after the
  // pilot's first bin. The pilot's last response word must be written by then (requirements:
  // 530 cycles from a pilot's first bin to its last response word, without contention).
  task automatic play_pilot_estimate();
    if (!BANK_PROBED) begin
      fail("pilot_estimate needs the bank probe: build with BANK_PROBE defined");
      return;
    end
    idle(QUIET_CYCLES);
    origin = cycle;
    offer(link, KIND_CONFIG, 0, OPEN_NOISE_HEADER, cycle);
    for (int k = 0; k < BLOCK; k++)
      offer(link, KIND_PILOT, k == BLOCK - 1, {16'(2000 + k), 16'(k)}, cycle);
    offer(link, KIND_DATA, 1, 32'h0100_0200, cycle);
    offer(link, KIND_DATA, 1, 32'h0300_0400, pilot_first_at + ESTIMATE_BOUND);
    while (cycle < pilot_first_at + 2 * ESTIMATE_BOUND)
      idle(1);
    if (bank_writes != BLOCK)
      fail($sformatf("%0d response words written after the pilot's first bin, expected %0d", bank_writes, BLOCK));
    else begin
      $display("FIGURE estimate_cycles %0d", last_bank_write - pilot_first_at);
      if (last_bank_write - pilot_first_at > ESTIMATE_BOUND)
        fail($sformatf("last response word written %0d cycles after the pilot's first bin, bound %0d",
                       last_bank_write - pilot_first_at, ESTIMATE_BOUND));
    end
  endtask

  task automatic play_case();
    if (case_name == "pilot_estimate") begin
      play_pilot_estimate();
    end else if (case_name == "pilot_cut") begin
      origin = cycle;
      play_cut();
    end else if (case_name == "packet_cut") begin
      origin = cycle;
      play_packet_cut();
    end else if (case_name == "padding") begin
      origin = cycle;
      play_items(0);
    end else if (case_name == "back_to_back") begin
      origin = cycle;
      play_items(1);
    end else if (case_name == "forward_wait") begin
      fork
        send_pilot(1);
      join_none
      while (other_pilot_at == NEVER)
        idle(1);
      idle(LEAD_CYCLES);
      origin = cycle;
      play_items(0);
    end
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > RUN_LIMIT) begin
      fail("run limit reached");
      finish_run();
    end
  end

  // Run sequence
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("link=%d", link));
    void'($value$plusargs("cut_delay=%d", cut_delay));
    if (link != 0 && case_name != "pilot_cut" && case_name != "packet_cut" && case_name != "pilot_estimate") begin
      fail("+link applies to pilot_cut, packet_cut and pilot_estimate only");
      finish_run();
    end
    if (link < 0 || link >= CHANNELS) begin
      fail($sformatf("no link %0d", link));
      finish_run();
    end
    if (case_name == "packet_cut")
      $display("case %s, CYCLES_PER_BIN %0d, X2 window %0d to %0d cycles", case_name, CYCLES, CUT_EARLIEST,
               CUT_LATEST);
    else
      $display("case %s, CYCLES_PER_BIN %0d, X2 limit %0d cycles", case_name, CYCLES, LATENCY_LIMIT);
    if (case_name != "padding" && case_name != "back_to_back" && case_name != "forward_wait"
        && case_name != "pilot_cut" && case_name != "packet_cut" && case_name != "pilot_estimate") begin
      fail("no such case, expected +case=padding, back_to_back, forward_wait, pilot_cut, packet_cut or pilot_estimate");
      finish_run();
    end
    if (LATENCY_LIMIT > LATENCY_BOUND)
      fail($sformatf("limit of %0d cycles is over the bound of %0d", LATENCY_LIMIT, LATENCY_BOUND));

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
    idle(8);

    // Table and one good frame on channel 0
    load_table();
    idle(TABLE_WAIT);
    send_good_frame();

    // Case, then the two items of the B bin
    measuring = 1;
    play_case();
    while (second_at == NEVER && cycle - b_at < OUTPUT_WAIT)
      idle(1);
    idle(DRAIN_CYCLES);

    if (second_at == NEVER)
      fail($sformatf("no X2 within %0d cycles of the B bin", OUTPUT_WAIT));
    else begin
      $display("FIGURE x2_after_b_cycles %0d", latency);
      $display("FIGURE longest_hold_cycles %0d", worst_wait);
      if (case_name == "packet_cut") begin
        if (latency < CUT_EARLIEST || latency > CUT_LATEST || latency > LATENCY_BOUND)
          fail($sformatf("X2 %0d cycles after the B bin that cut the packet, expected %0d to %0d", latency,
                         CUT_EARLIEST, CUT_LATEST));
      end else if (latency > LATENCY_LIMIT || latency > LATENCY_BOUND)
        fail($sformatf("X2 %0d cycles after its B bin, limit %0d", latency, LATENCY_LIMIT));
    end
    finish_run();
  end

endmodule

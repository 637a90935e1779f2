// Self-checking testbench of fde_top, played from the cases in tests/cases

`timescale 1ns / 1ps

module fde_top_tb;

  localparam int CHANNELS = 4;
  localparam int BLOCK = 512;
  localparam int BARRIER_WAIT = 1000;
  localparam int REPORT_WAIT = 200;
  localparam int CORE_RESET_AT = 6500;
  localparam int CORE_RESET_CYCLES = 10;
  localparam int DRAIN_CYCLES = 2000;
  localparam int OUTPUT_WAIT = 5000;
  localparam int IDLE_LIMIT = 20000;
  localparam int RUN_LIMIT = 1000000;
  localparam int MAX_ERRORS = 20;
  localparam real DRIVE_DELAY = 1.0;

  typedef struct packed {
    logic [7:0] op;
    logic [1:0] kind;
    logic last;
    logic [31:0] value;
  } stim_t;

  typedef struct packed {
    logic [31:0] data;
    logic known;
    logic [8:0] bin;
    logic sel;
    logic last;
    logic err;
  } item_t;

  typedef struct packed {
    int cycle;
    logic [8:0] bin;
  } b_bin_t;

  typedef enum {AT_EDGE, AT_DRIVE} phase_t;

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

  // fe_clk starts 3.7 ns in and slips against clk by a few ps a cycle, so the crossing sees every phase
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
  logic [CHANNELS-1:0] eq_ready = '1;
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
    .eq``c``_valid(eq_valid[c]), .eq``c``_ready(eq_ready[c]), .eq``c``_data(eq_data[c]), \
    .eq``c``_bin(eq_bin[c]), .eq``c``_sel(eq_sel[c]), .eq``c``_last(eq_last[c]), .eq``c``_err(eq_err[c]),

  // Test mode: +test_mode=1 runs a test with test_mode at 1 and scan_en at 0 (a capture
  // cycle's setting), where every reset synchronizer passes rst_n straight through
  logic test_mode = 0;

  initial begin
    int value;
    if ($value$plusargs("test_mode=%d", value)) test_mode = (value != 0);
  end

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
    .test_mode(test_mode),
    .scan_in(11'd0),
    .scan_out(scan_out)
  );

`undef FDE_LINK

  // Run state
  string test = "";
  string current = "";
  string case_name = "";
  int seed = 1;
  int rotate = 0;
  int generation = 0;
  int cycle = 0;
  int progress = 0;
  int release_cycle = -100;

  // An asynchronous reset held from time 0 has no falling edge, so registers keep their
  // start values until the second clk edge has passed the reset synchronizers
  int reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n && reset_edges < 2)
      reset_edges <= reset_edges + 1;
  end
  int errors = 0;
  bit ending = 0;

  stim_t stim [CHANNELS][$];
  item_t expected [CHANNELS][$];
  int barrier_at [CHANNELS][$];
  int received [CHANNELS];
  int reached [CHANNELS];
  int lines_done [CHANNELS];
  bit finished [CHANNELS];
  bit started [CHANNELS];
  int released = 0;
  bit fe_busy = 0;

  // Workload figures
  int block_label [CHANNELS];
  int block_position [CHANNELS];
  bit block_steady [CHANNELS];
  int block_start [CHANNELS];
  b_bin_t b_bins [CHANNELS][$];
  int measured_blocks = 0;
  real worst_bin_cycles = 0.0;
  int worst_latency = -1;

  always @(posedge clk) cycle <= cycle + 1;

  // Reporting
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
    $display("[%0d] ERROR %s: %s", cycle, case_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("[%0d] %0d errors, run stopped", cycle, errors);
      finish_run();
    end
  endfunction

  function automatic void abort_run(string message);
    $display("[%0d] %s: %s", cycle, case_name, message);
    errors++;
    finish_run();
  endfunction

  function automatic string show(item_t item);
    string data = item.known ? $sformatf("%08h", item.data) : "XXXXXXXX";
    return $sformatf("data %s bin %03h sel %0d last %0d err %0d", data, item.bin, item.sel, item.last, item.err);
  endfunction

  function automatic void show_status();
    for (int c = 0; c < CHANNELS; c++) begin
      $display("  channel %0d: stimulus line %0d of %0d, outputs %0d of %0d, barrier %0d reached and %0d released",
               c, lines_done[c], stim[c].size(), received[c], expected[c].size(), reached[c], released);
      $display("    spec valid %0d ready %0d, eq valid %0d ready %0d", spec_valid[c], spec_ready[c], eq_valid[c], eq_ready[c]);
    end
  endfunction

  // Case files
  // Cases are read from the tree that holds this file, so that a patched copy of the sources plays
  // its own patched cases
  function automatic string case_folder();
    string bench = `__FILE__;
    int cut = bench.len() - 1;
    for (int level = 0; level < 2; level++) begin
      cut--;
      while (cut >= 0 && bench.getc(cut) != "/")
        cut--;
    end
    return cut < 0 ? "tests/cases" : {bench.substr(0, cut), "tests/cases"};
  endfunction

  function automatic stim_t make_stim(byte op, int kind, int last, logic [31:0] value);
    stim_t s;
    s.op = op;
    s.kind = kind[1:0];
    s.last = last[0];
    s.value = value;
    return s;
  endfunction

  function automatic void split(string line, ref string words[$]);
    int start = -1;
    words.delete();
    for (int k = 0; k <= line.len(); k++) begin
      bit blank = k == line.len() || line.getc(k) inside {" ", "\t", "\n", "\r"};
      if (!blank && start < 0)
        start = k;
      else if (blank && start >= 0) begin
        words.push_back(line.substr(start, k - 1));
        start = -1;
      end
    end
  endfunction

  function automatic void read_stimulus(int c, string path);
    int fd = $fopen(path, "r");
    int number = 0;
    string line;
    string w[$];
    if (fd == 0)
      abort_run({"cannot open ", path});
    while ($fgets(line, fd) > 0) begin
      number++;
      split(line, w);
      if (w.size() == 0 || w[0].getc(0) == "#")
        continue;
      if (w[0] == "I" && w.size() == 4)
        stim[c].push_back(make_stim("I", w[1].atohex(), w[2].atoi(), w[3].atohex()));
      else if (w[0] == "G" && w.size() == 2)
        stim[c].push_back(make_stim("G", 0, 0, w[1].atoi()));
      else if (w[0] == "B" && w.size() == 1)
        stim[c].push_back(make_stim("B", 0, 0, 0));
      else if (w[0] == "R" && w.size() == 2) begin
        logic [15:0] report = 16'(w[1].atohex());
        report[15:14] += 2'(rotate);
        stim[c].push_back(make_stim("R", 0, 0, report));
      end
      else if (w[0] == "F" && w.size() == 2)
        stim[c].push_back(make_stim("F", 0, 0, w[1].atoi()));
      else
        abort_run($sformatf("%s line %0d not understood: %s", path, number, line));
    end
    $fclose(fd);
  endfunction

  function automatic void read_expected(int c, string path);
    int fd = $fopen(path, "r");
    int number = 0;
    item_t item;
    string line;
    string w[$];
    if (fd == 0)
      abort_run({"cannot open ", path});
    while ($fgets(line, fd) > 0) begin
      number++;
      split(line, w);
      if (w.size() == 0 || w[0].getc(0) == "#")
        continue;
      if (w[0] == "O" && w.size() == 6) begin
        item.known = w[1].toupper() != "XXXXXXXX";
        item.data = item.known ? w[1].atohex() : '0;
        item.bin = 9'(w[2].atohex());
        item.sel = w[3] == "1";
        item.last = w[4] == "1";
        item.err = w[5] == "1";
        expected[c].push_back(item);
      end else if (w[0] == "B" && w.size() == 1)
        barrier_at[c].push_back(expected[c].size());
      else
        abort_run($sformatf("%s line %0d not understood: %s", path, number, line));
    end
    $fclose(fd);
  endfunction

  // With +rotate=N, the case's channel c is played on link (c + N) mod 4. The interface leaves the
  // order between channels free, so the outputs stay the same while other partitions see the traffic.
  function automatic void load_case(string name);
    int barriers [CHANNELS];
    current = name;
    case_name = rotate == 0 ? name : $sformatf("%s rotated by %0d", name, rotate);
    for (int c = 0; c < CHANNELS; c++) begin
      stim[c].delete();
      expected[c].delete();
      barrier_at[c].delete();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int link = (c + rotate) % CHANNELS;
      read_stimulus(link, $sformatf("%s/%s/in%0d.txt", case_folder(), name, c));
      read_expected(link, $sformatf("%s/%s/out%0d.txt", case_folder(), name, c));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      barriers[c] = 0;
      foreach (stim[c][n])
        if (stim[c][n].op == "B")
          barriers[c]++;
      if (barriers[c] != barrier_at[c].size() || barriers[c] != barriers[0])
        abort_run($sformatf("link %0d has %0d barriers in its stimulus and %0d in its outputs, link 0 has %0d",
                            c, barriers[c], barrier_at[c].size(), barriers[0]));
    end
  endfunction

  // Block labels and figures
  function automatic void note_transfer(int c, stim_t s, bit steady);
    progress = cycle;
    if (s.kind == 1) begin
      block_label[c] = 0;
      block_position[c] = 0;
      return;
    end
    if (s.kind != 0) begin
      block_steady[c] = 0;
      return;
    end

    if (block_label[c] % 2 == 1) begin
      b_bins[c].push_back('{cycle, 9'(block_position[c])});
      if (block_position[c] == 0) begin
        block_start[c] = cycle;
        block_steady[c] = 1;
      end else if (!steady)
        block_steady[c] = 0;
    end

    block_position[c]++;
    if (s.last || block_position[c] == BLOCK) begin
      if (block_label[c] % 2 == 1 && block_position[c] == BLOCK && block_steady[c]) begin
        real per_bin = real'(cycle - block_start[c]) / real'(BLOCK - 1);
        if (per_bin > worst_bin_cycles)
          worst_bin_cycles = per_bin;
        measured_blocks++;
      end
      block_label[c] = (block_label[c] + 1) % 4;
      block_position[c] = 0;
    end
  endfunction

  // Link drivers
  function automatic bit live(int gen);
    return gen == generation;
  endfunction

  task automatic wait_cycles(int count, int gen, output bit alive);
    alive = 1;
    repeat (count) begin
      @(posedge clk);
      if (!live(gen)) begin
        alive = 0;
        return;
      end
    end
  endtask

  // Every input changes DRIVE_DELAY after a clock edge. Verilator commits a nonblocking
  // assignment of a resumed process before the design samples that edge, so driving on it would race.
  task automatic drive_point(inout phase_t phase);
    if (phase != AT_DRIVE)
      #(DRIVE_DELAY);
    phase = AT_DRIVE;
  endtask

  task automatic send_report(logic [15:0] value);
    fe_rpt_valid = 1;
    fe_rpt_data = value;
    @(posedge fe_clk);
    #(DRIVE_DELAY);
    fe_rpt_valid = 0;
  endtask

  task automatic fe_reset(int cycles, bit report, logic [15:0] value, int gen);
    wait (!fe_busy);
    if (!live(gen))
      return;
    fe_busy = 1;
    @(posedge fe_clk);
    #(DRIVE_DELAY);
    fe_rst_n = 0;
    repeat (cycles) @(posedge fe_clk);
    #(DRIVE_DELAY);
    fe_rst_n = 1;
    if (report) begin
      send_report(value);
      repeat (2) @(posedge fe_clk);
    end else
      repeat (3) @(posedge fe_clk);
    fe_busy = 0;
  endtask

  task automatic drive(int c, int gen);
    phase_t phase = AT_EDGE;
    bit steady = 0;
    bit alive;
    int barriers = 0;
    int n = 0;
    stim_t s;

    while (n < stim[c].size()) begin
      s = stim[c][n];
      n++;
      drive_point(phase);
      if (!live(gen))
        return;

      case (s.op)
        "I": begin
          spec_valid[c] = 1;
          spec_kind[c] = s.kind;
          spec_last[c] = s.last;
          spec_data[c] = s.value;
          do begin
            @(posedge clk);
            if (!live(gen))
              return;
          end while (!spec_ready[c]);
          phase = AT_EDGE;
          started[c] = 1;
          note_transfer(c, s, steady);
          steady = 1;
        end

        "G": begin
          spec_valid[c] = 0;
          wait_cycles(s.value, gen, alive);
          if (!alive)
            return;
          phase = s.value > 0 ? AT_EDGE : AT_DRIVE;
          steady = 0;
          progress = cycle;
        end

        "B": begin
          spec_valid[c] = 0;
          barriers++;
          reached[c] = barriers;
          do begin
            @(posedge clk);
            if (!live(gen))
              return;
          end while (released < barriers);
          phase = AT_EDGE;
          steady = 0;
        end

        "R": begin
          spec_valid[c] = 0;
          wait (!fe_busy);
          if (!live(gen))
            return;
          fe_busy = 1;
          @(posedge fe_clk);
          #(DRIVE_DELAY);
          send_report(s.value[15:0]);
          fe_busy = 0;
          wait_cycles(REPORT_WAIT, gen, alive);
          if (!alive)
            return;
          phase = AT_EDGE;
          steady = 0;
        end

        // The front-end reset runs beside the link, whose own items go on through it. A report
        // right after it goes out in the first fe_clk cycle after release, where the interface
        // defines it as lost, and reports of other links wait for the fourth edge.
        "F": begin
          automatic int fe_cycles = s.value;
          automatic bit fe_report = n < stim[c].size() && stim[c][n].op == "R";
          automatic logic [15:0] fe_value = fe_report ? stim[c][n].value[15:0] : '0;
          if (fe_report)
            n++;
          fork
            fe_reset(fe_cycles, fe_report, fe_value, gen);
          join_none
        end

        default: abort_run($sformatf("channel %0d: bad stimulus line", c));
      endcase
      lines_done[c] = n;
    end

    drive_point(phase);
    if (live(gen))
      spec_valid[c] = 0;
    finished[c] = 1;
  endtask

  // Barriers
  function automatic bit barrier_met(int k);
    for (int c = 0; c < CHANNELS; c++)
      if (reached[c] <= k || received[c] < barrier_at[c][k])
        return 0;
    return 1;
  endfunction

  task automatic coordinate(int gen);
    bit alive;
    for (int k = 0; k < barrier_at[0].size(); k++) begin
      do begin
        @(posedge clk);
        if (!live(gen))
          return;
      end while (!barrier_met(k));
      wait_cycles(BARRIER_WAIT, gen, alive);
      if (!alive)
        return;
      #(DRIVE_DELAY);
      released = k + 1;
      progress = cycle;
    end
  endtask

  task automatic start_case();
    int gen = generation;
    released = 0;
    release_cycle = cycle;
    progress = cycle;
    for (int c = 0; c < CHANNELS; c++) begin
      received[c] = 0;
      reached[c] = 0;
      lines_done[c] = 0;
      finished[c] = 0;
      started[c] = 0;
      block_label[c] = 0;
      block_position[c] = 0;
      block_steady[c] = 0;
      b_bins[c].delete();
      first_seen[c] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;
      fork
        drive(channel, gen);
      join_none
    end
    fork
      coordinate(gen);
    join_none
  endtask

  // Output checkers
  item_t held_item [CHANNELS];
  bit held [CHANNELS];
  item_t first_item [CHANNELS];
  bit first_seen [CHANNELS];

  // Both items of a bin, whatever the case expects: X1(i) then X2(j) with i = (512 - j) mod 512,
  // the same err, and last on X2 alone
  function automatic void check_pair(int c, int index, item_t got);
    if (!got.sel) begin
      if (first_seen[c] || got.last)
        fail($sformatf("channel %0d item %0d: X1 out of place, %s", c, index, show(got)));
      first_item[c] = got;
      first_seen[c] = 1;
      return;
    end
    if (!first_seen[c] || first_item[c].bin != 9'(BLOCK - got.bin) || first_item[c].err != got.err)
      fail($sformatf("channel %0d item %0d: X2 %s does not match X1 %s", c, index, show(got), show(first_item[c])));
    first_seen[c] = 0;
  endfunction

  function automatic void check_item(int c, item_t got);
    int index = received[c];
    item_t want;
    progress = cycle;
    received[c]++;
    if (index >= expected[c].size()) begin
      fail($sformatf("channel %0d item %0d: no more items expected, got %s", c, index, show(got)));
      return;
    end

    check_pair(c, index, got);
    want = expected[c][index];
    if (got.bin != want.bin || got.sel != want.sel || got.last != want.last || got.err != want.err
        || (want.known && got.data != want.data))
      fail($sformatf("channel %0d item %0d: expected %s, got %s", c, index, show(want), show(got)));

    // Both parts of an equalized bin saturate to [-32767, 32767]
    if (want.known && (got.data[31:16] == 16'h8000 || got.data[15:0] == 16'h8000))
      fail($sformatf("channel %0d item %0d: X%0d of bin %03h holds -32768, outside [-32767, 32767]", c, index,
                     got.sel + 1, got.bin));

    // Latency pairs every X2 item with the oldest B bin, which holds in the workload alone
    if (current == "workload" && got.sel) begin
      b_bin_t bin = b_bins[c].size() > 0 ? b_bins[c].pop_front() : '{-1, '0};
      if (bin.cycle < 0 || bin.bin != got.bin)
        fail($sformatf("channel %0d item %0d: X2 of bin %03h does not follow the oldest B bin", c, index, got.bin));
      else if (cycle - bin.cycle > worst_latency)
        worst_latency = cycle - bin.cycle;
    end
  endfunction

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      item_t got;
      got.data = eq_data[c];
      got.known = 1;
      got.bin = eq_bin[c];
      got.sel = eq_sel[c];
      got.last = eq_last[c];
      got.err = eq_err[c];

      if (!rst_n) begin
        if (reset_edges == 2 && (spec_ready[c] || eq_valid[c]))
          fail($sformatf("channel %0d: spec_ready %0d and eq_valid %0d during reset", c, spec_ready[c], eq_valid[c]));
        held[c] = 0;
        continue;
      end

      // Edges counted from the one that released rst_n
      // test_mode passes rst_n straight to the registers, so the release takes effect at
      // once, two edges earlier than through the synchronizers
      if (!test_mode && cycle - release_cycle <= 2 && spec_ready[c])
        fail($sformatf("channel %0d: spec_ready 1 before the second clk edge after reset", c));
      if (test_mode && cycle - release_cycle == 3 && !started[c] && !spec_valid[c] && !spec_ready[c])
        fail($sformatf("channel %0d: test mode: idle link not ready by the second clk edge after reset", c));
      if (cycle - release_cycle == 5 && !started[c] && !spec_valid[c] && !spec_ready[c])
        fail($sformatf("channel %0d: idle link not ready by the fourth clk edge after reset", c));

      if (held[c] && (!eq_valid[c] || got != held_item[c]))
        fail($sformatf("channel %0d: eq item changed while stalled, held %s, now valid %0d %s",
                       c, show(held_item[c]), eq_valid[c], show(got)));
      held[c] = eq_valid[c] && !eq_ready[c];
      held_item[c] = got;

      if (eq_valid[c] && eq_ready[c])
        check_item(c, got);
    end
  end

  // Stalls around configuration packets
  // In noise_race the equalized link stops shortly after the end of a data block or of a packet, so
  // that the bins accepted before a packet are still in the equalizer when the packet takes effect.
  localparam int PACKET_STALL_OFFSET = 24;
  localparam int PACKET_STALL_MIN = 60;
  localparam int PACKET_STALL_MAX = 400;

  int packet_stall_at [CHANNELS] = '{-1, -1, -1, -1};
  int packet_stall_end [CHANNELS] = '{-1, -1, -1, -1};

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (current == "noise_race" && rst_n && spec_valid[c] && spec_ready[c] && spec_last[c]
          && spec_kind[c] inside {2'd0, 2'd2}) begin
        packet_stall_at[c] = cycle + $urandom_range(PACKET_STALL_OFFSET, 0);
        packet_stall_end[c] = packet_stall_at[c] + $urandom_range(PACKET_STALL_MAX, PACKET_STALL_MIN);
      end
    end
  end

  // Equalized link backpressure
  // The share of stalled cycles changes every 1,000 cycles, and at 75% the output buffer stays full.
  initial begin
    int stall [CHANNELS];
    int stall_percent [CHANNELS];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (stall[c]) begin
      stall[c] = 0;
      stall_percent[c] = 40;
    end
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      for (int c = 0; c < CHANNELS; c++) begin
        if (cycle % 1000 == 0)
          stall_percent[c] = $urandom_range(2, 0) == 0 ? 75 : 40;
        if (current == "noise_race")
          eq_ready[c] = !(cycle >= packet_stall_at[c] && cycle < packet_stall_end[c]);
        else if (current != "backpressure")
          eq_ready[c] = 1;
        else if (stall[c] > 0) begin
          eq_ready[c] = 0;
          stall[c]--;
        end else if ($urandom_range(2999, 0) == 0) begin
          eq_ready[c] = 0;
          stall[c] = $urandom_range(800, 300);
        end else
          eq_ready[c] = $urandom_range(99, 0) >= stall_percent[c];
      end
    end
  end

  // Uncontended pilots at one item a cycle
  // The estimator's latency bound holds only if a pilot offered back to back is taken at one item a
  // cycle, less at most eight cycles while the forward path fills. A pilot counts when no other link
  // forwarded a pilot or configuration item from 600 cycles before it to its end, and its own link
  // offered it without a gap. A pilot right behind its own link's earlier pilot waits while that one
  // is forwarded as 512 bins, padding included, so its 520 cycles count from the end of the earlier
  // pilot's 520 cycles when that comes after its own first item.
  localparam int PILOT_QUIET = 600;
  localparam int PILOT_SLACK = 8;

  int pilot_items [CHANNELS];
  int pilot_start [CHANNELS];
  int pilot_end [CHANNELS];
  int pilot_generation [CHANNELS];
  bit pilot_gap [CHANNELS];
  bit pilot_discard [CHANNELS];
  int pilot_reference [CHANNELS] = '{-100000, -100000, -100000, -100000};
  int forward_seen [CHANNELS] = '{-100000, -100000, -100000, -100000};
  int queued_pilots = 0;
  int queued_worst = 0;

  function automatic void end_pilot(int c);
    int allowed = pilot_items[c] + PILOT_SLACK;
    int reference = pilot_reference[c] + BLOCK + PILOT_SLACK;
    bit quiet = !pilot_gap[c] && pilot_generation[c] == generation;
    bit queued = reference > pilot_start[c];
    if (!queued)
      reference = pilot_start[c];
    for (int other = 0; other < CHANNELS; other++)
      if (other != c && forward_seen[other] >= pilot_start[c] - PILOT_QUIET)
        quiet = 0;
    if (quiet && pilot_end[c] - reference + 1 > allowed)
      fail($sformatf("channel %0d: uncontended pilot of %0d items took %0d cycles from cycle %0d, %0d after its first item",
                     c, pilot_items[c], pilot_end[c] - reference + 1, reference, reference - pilot_start[c]));
    if (quiet && queued) begin
      queued_pilots++;
      if (pilot_end[c] - reference + 1 > queued_worst)
        queued_worst = pilot_end[c] - reference + 1;
    end
    pilot_reference[c] = reference;
    pilot_items[c] = 0;
  endfunction

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        pilot_items[c] = 0;
        pilot_discard[c] = 0;
        pilot_reference[c] = -100000;
      end else if (spec_valid[c] && spec_ready[c]) begin
        if (spec_kind[c] != 2'd1) begin
          pilot_discard[c] = 0;
          if (pilot_items[c] != 0)
            end_pilot(c);
        end else if (pilot_discard[c]) begin
          pilot_discard[c] = !spec_last[c];
        end else begin
          if (pilot_items[c] == 0) begin
            pilot_start[c] = cycle;
            pilot_generation[c] = generation;
            pilot_gap[c] = 0;
          end
          pilot_items[c]++;
          pilot_end[c] = cycle;
          if (spec_last[c] || pilot_items[c] == BLOCK) begin
            pilot_discard[c] = !spec_last[c];
            end_pilot(c);
          end
        end
      end else if (pilot_items[c] != 0 && !spec_valid[c]) begin
        pilot_gap[c] = 1;
      end
      if (spec_valid[c] && spec_ready[c] && spec_kind[c] inside {2'd1, 2'd2})
        forward_seen[c] = cycle;
    end
  end

  // Front-end reset in traffic
  // In rst_fe every link is inside a pilot or a data block when fe_rst_n falls, and in the first
  // cycle after it rises a link item is taken on clk and a report is offered on fe_clk.
  bit fe_rise_clk = 0;
  bit fe_rise_report = 0;

  always @(negedge fe_rst_n) begin
    if (rst_n && current == "rst_fe") begin
      string state;
      int pilots;
      int blocks;
      state = "";
      pilots = 0;
      blocks = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (pilot_items[c] != 0) begin
          pilots++;
          state = {state, $sformatf(" link %0d at pilot bin %0d,", c, pilot_items[c])};
        end else if (block_position[c] != 0) begin
          blocks++;
          state = {state, $sformatf(" link %0d at data bin %0d of block %s,", c, block_position[c],
                                    block_label[c] % 2 == 0 ? "A" : "B")};
        end else
          state = {state, $sformatf(" link %0d between blocks,", c)};
      end
      $display("[%0d] %s: fe_rst_n falls with%s", cycle, case_name, state.substr(0, state.len() - 2));
      if (pilots + blocks < CHANNELS || pilots == 0 || blocks == 0)
        fail("fe_rst_n falls while a link is between blocks, or with no pilot or no data block in progress");
    end
  end

  always @(posedge fe_rst_n) begin
    if (rst_n && current == "rst_fe") begin
      fe_rise_clk = 1;
      fe_rise_report = 1;
    end
  end

  always @(posedge clk) begin
    if (fe_rise_clk) begin
      string taken;
      taken = "";
      fe_rise_clk = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (spec_valid[c] && spec_ready[c])
          taken = {taken, $sformatf(" %0d", c)};
      $display("[%0d] %s: fe_rst_n rose, items taken on links%s in the first clk cycle after it",
               cycle, case_name, taken == "" ? " none" : taken);
      if (taken == "")
        fail("no link item taken in the first clk cycle after fe_rst_n rises");
    end
  end

  always @(posedge fe_clk) begin
    if (fe_rise_report) begin
      fe_rise_report = 0;
      if (!fe_rpt_valid)
        fail("no report offered in the first fe_clk cycle after fe_rst_n rises");
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle - progress > IDLE_LIMIT || cycle > RUN_LIMIT) begin
      $display("[%0d] %s: no progress for %0d cycles", cycle, case_name, cycle - progress);
      show_status();
      abort_run("watchdog expired");
    end
  end

  // Core reset, then a case played from the first cycle after release
  task automatic restart(string name);
    #(DRIVE_DELAY);
    generation++;
    rst_n = 0;
    @(posedge clk);
    #(DRIVE_DELAY);
    spec_valid = '0;
    repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
    load_case(name);
    start_case();
    #(DRIVE_DELAY);
    rst_n = 1;
  endtask

  task automatic finish_case();
    bit drivers_done;
    bit outputs_done;
    do begin
      @(posedge clk);
      drivers_done = 1;
      outputs_done = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        drivers_done &= finished[c];
        outputs_done &= received[c] >= expected[c].size();
      end
    end while (!drivers_done || (!outputs_done && cycle - progress < OUTPUT_WAIT));
    for (int c = 0; c < CHANNELS; c++)
      if (received[c] < expected[c].size())
        fail($sformatf("channel %0d: %0d of %0d items arrived, next expected %s", c, received[c],
                       expected[c].size(), show(expected[c][received[c]])));
    repeat (DRAIN_CYCLES) @(posedge clk);
    $display("[%0d] %s: outputs %0d %0d %0d %0d checked", cycle, case_name,
             received[0], received[1], received[2], received[3]);
  endtask

  // Core reset in mid-traffic, and the outputs of the interrupted case are no longer checked
  task automatic interrupt(string name);
    repeat (CORE_RESET_AT) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++)
      if (finished[c])
        fail($sformatf("channel %0d finished its stimulus before the core reset", c));
    $display("[%0d] %s: rst_n asserted, outputs %0d %0d %0d %0d checked", cycle, case_name,
             received[0], received[1], received[2], received[3]);
    restart(name);
  endtask

  // Run sequence
  // +test takes a comma-separated list of cases, each later one played after a core reset.
  // With +plays=N the list is played N times, each time on links rotated by one more than the last.
  initial begin
    int plays = 1;
    string names[$];
    int start = 0;

    if (!$value$plusargs("test=%s", test))
      abort_run("no +test=<name> given");
    void'($value$plusargs("rotate=%d", rotate));
    void'($value$plusargs("plays=%d", plays));
    rotate = rotate % CHANNELS;
    for (int k = 0; k <= test.len(); k++) begin
      if (k == test.len() || test.getc(k) == ",") begin
        if (k > start)
          names.push_back(test.substr(start, k - 1));
        start = k + 1;
      end
    end
    if (names.size() == 0)
      abort_run("no case named in +test");
    load_case(names[0]);

    #1;
    rst_n = 0;
    fe_rst_n = 0;
    repeat (4) @(posedge fe_clk);
    #(DRIVE_DELAY);
    fe_rst_n = 1;
    repeat (8) @(posedge clk);
    start_case();
    #(DRIVE_DELAY);
    rst_n = 1;

    for (int play = 0; play < plays; play++) begin
      if (play > 0)
        rotate = (rotate + 1) % CHANNELS;
      foreach (names[n]) begin
        if (play > 0 || n > 0)
          restart(names[n]);
        if (names[n] == "rst_core")
          interrupt("rst_core_after");
        finish_case();
      end
    end

    if ("workload" inside {names}) begin
      if (measured_blocks == 0 || worst_latency < 0)
        fail("no complete B block was offered back to back");
      $display("FIGURE bin_cycles %.2f", worst_bin_cycles);
      $display("FIGURE eq_latency_cycles %0d", worst_latency);
    end
    if ("pilot_queue" inside {names}) begin
      if (queued_pilots == 0)
        fail("no uncontended pilot was offered right behind its own link's earlier pilot");
      $display("FIGURE queued_pilot_cycles %0d", queued_worst);
    end
    finish_run();
  end

endmodule

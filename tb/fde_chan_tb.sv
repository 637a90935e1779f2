// Self-checking testbench of the channel partition, with the top's side played from the cases in tests/cases/chan_*

`timescale 1ns / 1ps

module fde_chan_tb;

  import fde_pkg::CYCLES_PER_BIN;

  localparam int BLOCK = 512;
  localparam int RESET_CYCLES = 10;
  localparam int START_GAP = 6;
  localparam int DRAIN_CYCLES = 300;
  localparam int OUTPUT_WAIT = 5000;
  localparam int IDLE_LIMIT = 20000;
  localparam int RUN_LIMIT = 2000000;
  localparam int MAX_ERRORS = 20;
  localparam int EQ_LATENCY_LIMIT = 64;
  localparam int PILOT_SLACK = 8;
  localparam int EVENT_BEFORE = 2;
  localparam int EVENT_AFTER = 3;
  localparam int RESYNC_BEFORE = 70;
  localparam int RESYNC_AFTER = 64;
  localparam real DRIVE_DELAY = 1.0;

  typedef struct packed {
    logic [7:0] op;
    logic [1:0] kind;
    logic last;
    logic [31:0] value;
    logic [31:0] count;
  } stim_t;

  typedef struct packed {
    logic [1:0] kind;
    logic last;
    logic [31:0] data;
  } fwd_t;

  typedef struct packed {
    logic [31:0] data;
    logic known;
    logic [8:0] bin;
    logic sel;
    logic last;
    logic err;
  } item_t;

  typedef struct packed {
    logic [8:0] addr;
    logic [63:0] data;
    logic last;
    logic bad;
    logic first;
    logic [31:0] estimate;
    logic [31:0] due;
  } write_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [8:0] bin;
  } b_bin_t;

  typedef enum {RESET, RUN, DRAIN, DONE} phase_t;

  // Clock
  real period_ns = 8.333;
  logic clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Design under test
  logic rst_n = 1;
  logic spec_valid = 0;
  logic spec_ready;
  logic [31:0] spec_data = '0;
  logic [1:0] spec_kind = '0;
  logic spec_last = 0;
  logic eq_valid;
  logic eq_ready = 0;
  logic [31:0] eq_data;
  logic [8:0] eq_bin;
  logic eq_sel;
  logic eq_last;
  logic eq_err;
  logic fwd_valid;
  logic fwd_ready = 0;
  logic [31:0] fwd_data;
  logic [1:0] fwd_kind;
  logic fwd_last;
  logic rsp_valid = 0;
  logic [8:0] rsp_addr = '0;
  logic [63:0] rsp_data = '0;
  logic rsp_last = 0;
  logic rsp_bad = 0;
  logic [15:0] cfg_noise = 16'd1;
  logic cfg_enable = 1;
  logic cfg_ack = 0;
  logic frm_valid = 0;
  logic frm_drop = 0;
  logic [3:0] frm_number = '0;
  logic frm_resync = 0;
  logic [1:0] scan_out;

  // Test mode: +test_mode=1 runs a test with test_mode at 1 and scan_en at 0 (a capture
  // cycle's setting), where every reset synchronizer passes rst_n straight through
  logic test_mode = 0;

  initial begin
    int value;
    if ($value$plusargs("test_mode=%d", value)) test_mode = (value != 0);
  end

  fde_chan dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   (2'b00),
    .scan_out  (scan_out),
    .spec_valid(spec_valid),
    .spec_ready(spec_ready),
    .spec_data (spec_data),
    .spec_kind (spec_kind),
    .spec_last (spec_last),
    .eq_valid  (eq_valid),
    .eq_ready  (eq_ready),
    .eq_data   (eq_data),
    .eq_bin    (eq_bin),
    .eq_sel    (eq_sel),
    .eq_last   (eq_last),
    .eq_err    (eq_err),
    .fwd_valid (fwd_valid),
    .fwd_ready (fwd_ready),
    .fwd_data  (fwd_data),
    .fwd_kind  (fwd_kind),
    .fwd_last  (fwd_last),
    .rsp_valid (rsp_valid),
    .rsp_addr  (rsp_addr),
    .rsp_data  (rsp_data),
    .rsp_last  (rsp_last),
    .rsp_bad   (rsp_bad),
    .cfg_noise (cfg_noise),
    .cfg_enable(cfg_enable),
    .cfg_ack   (cfg_ack),
    .frm_valid (frm_valid),
    .frm_drop  (frm_drop),
    .frm_number(frm_number),
    .frm_resync(frm_resync)
  );

  // Run settings
  string names[$];
  int case_index = 0;
  string case_name = "";
  int pressure = 1;
  int seed = 1;
  int latency = 8;
  int errors = 0;
  bit ending = 0;
  bit figures = 0;
  phase_t phase = RESET;
  int cycle = 0;
  int progress = 0;
  int release_cycle = -100;
  int reset_left = RESET_CYCLES;
  int drain_left = 0;
  bit hold_in_reset = 0;
  bit reset_seen = 0;
  int resync_at = 3;

  // Case contents
  stim_t stim[$];
  fwd_t fwd_expected[$];
  item_t eq_expected[$];
  logic [63:0] words[$];
  int estimate_base[$];
  bit estimate_good[$];
  int race_mode[int];

  // Verdict, with the figures of the workload at pressure 0
  function automatic void finish_run();
    string miss = "";
    if (ending)
      return;
    ending = 1;
    phase = DONE;
    if (figures) begin
      if (measured_blocks == 0 || worst_latency < 0)
        miss = "no complete B block was offered back to back";
      else if (worst_latency > EQ_LATENCY_LIMIT)
        miss = $sformatf("X2 items left %0d cycles after their bins, against %0d", worst_latency, EQ_LATENCY_LIMIT);
      if (miss != "") begin
        errors++;
        $display("[%0d] ERROR %s", cycle, miss);
      end
      $display("FIGURE bin_cycles %.2f", worst_bin_cycles);
      $display("FIGURE eq_latency_cycles %0d", worst_latency);
    end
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

  function automatic string show_fwd(fwd_t item);
    return $sformatf("kind %0d last %0d data %08h", item.kind, item.last, item.data);
  endfunction

  // Case files
  function automatic void split(string line, ref string w[$]);
    int start = -1;
    w.delete();
    for (int k = 0; k <= line.len(); k++) begin
      bit blank = k == line.len() || line.getc(k) inside {" ", "\t", "\n", "\r"};
      if (!blank && start < 0)
        start = k;
      else if (blank && start >= 0) begin
        w.push_back(line.substr(start, k - 1));
        start = -1;
      end
    end
  endfunction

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

  function automatic int open_file(string name, string stem);
    string path = $sformatf("%s/%s/%s.txt", case_folder(), name, stem);
    int fd = $fopen(path, "r");
    if (fd == 0)
      abort_run({"cannot open ", path});
    return fd;
  endfunction

  function automatic stim_t make_stim(byte op, int kind, int last, logic [31:0] value, int count);
    stim_t s;
    s.op = op;
    s.kind = kind[1:0];
    s.last = last[0];
    s.value = value;
    s.count = count;
    return s;
  endfunction

  function automatic void read_stimulus(string name);
    int fd = open_file(name, "in");
    int number = 0;
    string line;
    string w[$];
    while ($fgets(line, fd) > 0) begin
      number++;
      split(line, w);
      if (w.size() == 0 || w[0].getc(0) == "#")
        continue;
      if (w[0] == "I" && w.size() == 4)
        stim.push_back(make_stim("I", w[1].atohex(), w[2].atoi(), w[3].atohex(), 0));
      else if (w[0] == "G" && w.size() == 2)
        stim.push_back(make_stim("G", 0, 0, 0, w[1].atoi()));
      else if (w[0] == "R" && w.size() == 3)
        stim.push_back(make_stim("R", 0, w[1].atoi(), w[2].atohex(), 0));
      else if (w[0] == "F" && w.size() == 1)
        stim.push_back(make_stim("F", 0, 0, 0, 0));
      else if (w[0] == "W" && w.size() == 2)
        stim.push_back(make_stim("W", 0, 0, 0, w[1].atoi()));
      else if (w[0] == "S" && w.size() == 3) begin
        stim.push_back(make_stim("S", 0, 0, w[1].atoi(), w[2].atoi()));
        race_mode[w[2].atoi() - 1] = w[1].atoi();
      end else if (w[0] == "X" && w.size() == 2)
        stim.push_back(make_stim("X", 0, 0, 0, w[1].atoi()));
      else
        abort_run($sformatf("%s in.txt line %0d not understood: %s", name, number, line));
    end
    $fclose(fd);
  endfunction

  function automatic void read_forward(string name);
    int fd = open_file(name, "fwd");
    int number = 0;
    fwd_t item;
    string line;
    string w[$];
    while ($fgets(line, fd) > 0) begin
      number++;
      split(line, w);
      if (w.size() == 0 || w[0].getc(0) == "#")
        continue;
      if (w[0] == "K" && w.size() == 4) begin
        item.kind = 2'(w[1].atoi());
        item.last = w[2] == "1";
        item.data = w[3].atohex();
        fwd_expected.push_back(item);
      end else
        abort_run($sformatf("%s fwd.txt line %0d not understood: %s", name, number, line));
    end
    $fclose(fd);
  endfunction

  // An estimate is "E 1" and its 512 words, "E 0" for a pilot on an invalid table, or "E = n"
  // for the words of estimate n again
  function automatic void read_estimates(string name);
    int fd = open_file(name, "rsp");
    int number = 0;
    int expected = 0;
    string line;
    string w[$];
    while ($fgets(line, fd) > 0) begin
      number++;
      split(line, w);
      if (w.size() == 0 || w[0].getc(0) == "#")
        continue;
      if (w[0] == "E" && (w.size() == 2 || w.size() == 3 && w[1] == "=")) begin
        if (words.size() != expected)
          abort_run($sformatf("%s rsp.txt line %0d: estimate %0d is short", name, number, estimate_base.size() - 1));
        if (w.size() == 3 && w[2].atoi() < estimate_base.size() && estimate_good[w[2].atoi()]) begin
          estimate_base.push_back(estimate_base[w[2].atoi()]);
          estimate_good.push_back(1);
        end else if (w.size() == 2) begin
          estimate_base.push_back(words.size());
          estimate_good.push_back(w[1] == "1");
          expected = words.size() + (w[1] == "1" ? BLOCK : 0);
        end else
          abort_run($sformatf("%s rsp.txt line %0d: no such estimate to repeat", name, number));
      end else if (w.size() == 1 && w[0].len() == 16 && words.size() < expected) begin
        logic [63:0] word;
        word[63:32] = w[0].substr(0, 7).atohex();
        word[31:0] = w[0].substr(8, 15).atohex();
        words.push_back(word);
      end else
        abort_run($sformatf("%s rsp.txt line %0d not understood: %s", name, number, line));
    end
    $fclose(fd);
    if (words.size() != expected)
      abort_run($sformatf("%s rsp.txt: the last estimate is short", name));
  endfunction

  function automatic void read_expected(string name);
    int fd = open_file(name, "out");
    int number = 0;
    item_t item;
    string line;
    string w[$];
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
        eq_expected.push_back(item);
      end else
        abort_run($sformatf("%s out.txt line %0d not understood: %s", name, number, line));
    end
    $fclose(fd);
  endfunction

  // Top side state
  // Driver of the link
  int line = 0;
  bit offering = 0;
  bit accepted = 0;
  int idle_left = 0;
  int event_in = -1;
  int resync_in = -1;
  stim_t event_line;
  bit valid_dropped = 0;

  // Estimator
  write_t writes[$];
  int estimates_started = 0;
  int estimates_done = 0;
  int pilot_position = 0;
  int current_estimate = -1;
  bit first_done[int];
  // Race of the first B bin: armed, accepted (held one more cycle), released
  int race_estimate = -1;
  int race_kind = -1;
  int race_state = 0;

  // Decoder
  bit packet_open = 0;
  logic [31:0] header = '0;
  bit packet_cut = 0;
  int ack_due = -1;
  int levels_due = -1;

  // Monitors
  int fwd_received = 0;
  int eq_received = 0;
  bit wait_ack = 0;
  bit spec_taken = 0;
  bit fwd_held = 0;
  fwd_t fwd_held_item;
  bit eq_held = 0;
  item_t eq_held_item;
  bit first_seen = 0;
  item_t first_item;
  int last_data_cycle = -100;

  // Block labels, latency and pace
  int block_label = 0;
  int block_position = 0;
  bit block_steady = 0;
  int block_start = 0;
  b_bin_t b_bins[$];
  int measured_blocks = 0;
  real worst_bin_cycles = 0.0;
  int worst_latency = -1;
  int pilot_items = 0;
  int pilot_start = 0;
  bit pilot_gap = 0;
  bit pilot_skip = 0;

  function automatic bit measuring();
    return pressure == 0 && case_name == "chan_workload";
  endfunction

  function automatic void clear_state();
    line = 0;
    offering = 0;
    accepted = 0;
    idle_left = 0;
    event_in = -1;
    resync_in = -1;
    valid_dropped = 0;
    writes.delete();
    estimates_started = 0;
    estimates_done = 0;
    pilot_position = 0;
    current_estimate = -1;
    first_done.delete();
    race_estimate = -1;
    race_kind = -1;
    race_state = 0;
    packet_open = 0;
    header = '0;
    packet_cut = 0;
    ack_due = -1;
    levels_due = -1;
    fwd_received = 0;
    eq_received = 0;
    wait_ack = 0;
    spec_taken = 0;
    fwd_held = 0;
    eq_held = 0;
    first_seen = 0;
    last_data_cycle = -100;
    block_label = 0;
    block_position = 0;
    block_steady = 0;
    b_bins.delete();
    pilot_items = 0;
    pilot_gap = 0;
    pilot_skip = 0;
  endfunction

  function automatic void load_case(string name);
    case_name = name;
    stim.delete();
    fwd_expected.delete();
    eq_expected.delete();
    words.delete();
    estimate_base.delete();
    estimate_good.delete();
    race_mode.delete();
    read_stimulus(name);
    read_forward(name);
    read_estimates(name);
    read_expected(name);
    clear_state();
    progress = cycle;
    if (pressure == 0 && name == "chan_workload")
      figures = 1;
  endfunction

  // Core reset: the top's decoder and estimator go back to their reset state with the partition
  function automatic void assert_reset(int cycles, bit hold);
    rst_n = 0;
    phase = RESET;
    reset_left = cycles;
    hold_in_reset = hold;
    spec_valid = 0;
    fwd_ready = 0;
    rsp_valid = 0;
    rsp_last = 0;
    rsp_bad = 0;
    cfg_ack = 0;
    cfg_noise = 16'd1;
    cfg_enable = 1;
    frm_valid = 0;
    frm_resync = 0;
  endfunction

  function automatic void next_case(bit hold);
    case_index++;
    if (case_index < names.size())
      load_case(names[case_index]);
    else
      hold = 0;
    if (!hold && case_index < names.size() && case_index % 2 == 1)
      idle_left = START_GAP;
    hold_in_reset = hold;
    resync_at = 3 + case_index % 2;
  endfunction

  // Link driver
  function automatic void offer(stim_t s);
    spec_valid = 1;
    spec_kind = s.kind;
    spec_last = s.last;
    spec_data = s.value;
    offering = 1;
  endfunction

  // The bin of a race is offered once the write that it meets is due, or after the first write
  function automatic bit race_ready(int mode, int estimate);
    if (estimates_done < estimate)
      return 0;
    if (mode == 1)
      return first_done.exists(estimate);
    if (writes.size() == 0 || writes[0].estimate != estimate || writes[0].due > cycle + 1)
      return 0;
    return mode == 2 || writes.size() == 1 && writes[0].last;
  endfunction

  function automatic void link_lines();
    // Frame events and resync, in the middle of their idle guard
    if (event_in > 0) begin
      event_in--;
      if (event_in == 0) begin
        frm_valid = 1;
        frm_drop = event_line.last;
        frm_number = event_line.value[3:0];
      end
    end
    if (resync_in > 0) begin
      resync_in--;
      frm_resync = resync_in == 0;
    end
    if (idle_left > 0) begin
      idle_left--;
      return;
    end

    while (line < stim.size()) begin
      stim_t s = stim[line];
      progress = cycle;
      case (s.op)
        "I": begin
          line++;
          offer(s);
          return;
        end
        "G": begin
          line++;
          if (s.count > 0) begin
            idle_left = s.count - 1;
            return;
          end
        end
        // After a reset, frame events come two cycles or more after the resync pulse
        "R": begin
          if (cycle - release_cycle < resync_at + 1)
            return;
          line++;
          event_line = s;
          event_in = EVENT_BEFORE;
          idle_left = EVENT_BEFORE + EVENT_AFTER;
          return;
        end
        "F": begin
          line++;
          resync_in = RESYNC_BEFORE;
          idle_left = RESYNC_BEFORE + RESYNC_AFTER;
          return;
        end
        "W": begin
          if (estimates_done < s.count)
            return;
          line++;
        end
        "S": begin
          if (!race_ready(s.value, s.count - 1))
            return;
          race_kind = s.value;
          race_estimate = s.count - 1;
          race_state = 1;
          line++;
        end
        "X": begin
          line++;
          $display("[%0d] %s: rst_n asserted for %0d cycles, %0d of %0d forward items and %0d of %0d outputs checked",
                   cycle, case_name, s.count, fwd_received, fwd_expected.size(), eq_received, eq_expected.size());
          assert_reset(s.count, 1);
          next_case(1);
          return;
        end
        default: begin
          abort_run("bad stimulus line");
          return;
        end
      endcase
    end
  endfunction

  function automatic void link_step();
    frm_valid = 0;
    frm_resync = 0;
    if (offering && accepted) begin
      offering = 0;
      accepted = 0;
    end
    if (!offering)
      link_lines();
    if (!offering) begin
      spec_valid = 0;
      valid_dropped = 1;
      if (pilot_items > 0)
        pilot_gap = 1;
    end
  endfunction

  // Estimator
  function automatic bit write_held(write_t w);
    bit released = race_state == 3 && race_estimate == w.estimate;
    if (!race_mode.exists(w.estimate))
      return 0;
    if (race_mode[w.estimate] == 2)
      return !released;
    return w.last && !released;
  endfunction

  function automatic void issue(write_t w);
    rsp_valid = 1;
    rsp_addr = w.addr;
    rsp_data = w.data;
    rsp_last = w.last;
    rsp_bad = w.bad;
    if (w.first)
      first_done[w.estimate] = 1;
    if (w.last)
      estimates_done++;
    void'(writes.pop_front());
  endfunction

  function automatic void estimator_step();
    rsp_valid = 0;
    rsp_addr = '0;
    rsp_data = '0;
    rsp_last = 0;
    rsp_bad = 0;

    // The bin of a race is taken at the coming edge when it is offered and spec_ready is up, since
    // spec_ready comes from a register
    if (race_state == 2)
      race_state = 3;
    if (race_state == 1 && offering && spec_ready) begin
      race_state = race_kind == 1 ? 2 : 3;
      if (race_state == 3 && writes.size() > 0 && writes[0].estimate == race_estimate && writes[0].due <= cycle + 1
          && (race_kind == 2 || writes[0].last)) begin
        issue(writes[0]);
        return;
      end
    end

    if (writes.size() > 0 && writes[0].due <= cycle + 1 && !write_held(writes[0]))
      issue(writes[0]);
  endfunction

  function automatic void queue_write(int address, int offset, bit last, bit bad, bit first, int due);
    write_t w;
    w.addr = 9'(address);
    w.data = offset < 0 ? '0 : words[estimate_base[current_estimate] + offset];
    w.last = last;
    w.bad = bad;
    w.first = first;
    w.estimate = current_estimate;
    w.due = due;
    writes.push_back(w);
  endfunction

  // The estimator writes word k once pilot bin k + 1 has arrived, then words 511 and 0, and only
  // the last word (address 0, data 0, with rsp_bad) for a pilot on an invalid table
  function automatic void forward_pilot(fwd_t item);
    int due = cycle + latency;
    if (pilot_position == 0) begin
      current_estimate = estimates_started++;
      if (current_estimate >= estimate_base.size()) begin
        fail($sformatf("forwarded pilot %0d has no estimate in the case", current_estimate));
        current_estimate = -1;
      end
    end
    if (current_estimate >= 0) begin
      if (estimate_good[current_estimate]) begin
        if (pilot_position >= 2)
          queue_write(pilot_position - 1, pilot_position - 1, 0, 0, pilot_position == 2, due);
        if (pilot_position == BLOCK - 1) begin
          queue_write(BLOCK - 1, BLOCK - 1, 0, 0, 0, due + 1);
          queue_write(0, 0, 1, 0, 0, due + 2);
        end
      end else if (pilot_position == BLOCK - 1)
        queue_write(0, -1, 1, 1, 1, due + 2);
    end
    pilot_position = pilot_position == BLOCK - 1 || item.last ? 0 : pilot_position + 1;
  endfunction

  // Decoder: levels take effect at the packet's end, at most two cycles ahead of the acknowledge
  function automatic void forward_config(fwd_t item);
    bit ends = 0;
    if (item.kind == 2'd2) begin
      if (!packet_open) begin
        packet_open = 1;
        header = item.data;
      end
      ends = item.last;
      packet_cut = 0;
    end else begin
      if (!packet_open)
        fail("abort item outside a packet");
      ends = 1;
      packet_cut = 1;
    end
    if (!ends)
      return;
    packet_open = 0;
    wait_ack = 1;
    if (ack_due >= 0)
      fail("packet ended before the previous one was acknowledged");
    ack_due = cycle + int'($urandom_range(12, 2));
    levels_due = ack_due - int'($urandom_range(2, 0));
  endfunction

  function automatic void decoder_step();
    cfg_ack = 0;
    if (levels_due >= 0 && levels_due <= cycle + 1) begin
      levels_due = -1;
      if (!packet_cut && header[31:24] == 8'h02)
        cfg_noise = header[15:0] == 16'd0 ? 16'd1 : header[15:0];
      if (!packet_cut && header[31:24] == 8'h03)
        cfg_enable = header[0];
    end
    if (ack_due >= 0 && ack_due <= cycle + 1) begin
      ack_due = -1;
      cfg_ack = 1;
    end
  endfunction

  // Back-pressure on the forward and equalized ports
  // At pressure 1 about a third of the cycles stall, at 2 about two thirds, with rare long
  // stalls that stand for other channels' pilots at the arbiter and a slow transform engine.
  int fwd_stall = 0;
  int eq_stall = 0;

  function automatic void pressure_step();
    int share = pressure == 2 ? 65 : 30;
    if (pressure == 0) begin
      fwd_ready = 1;
      eq_ready = 1;
      return;
    end
    if (fwd_stall > 0) begin
      fwd_ready = 0;
      fwd_stall--;
    end else if ($urandom_range(1499, 0) == 0) begin
      fwd_ready = 0;
      fwd_stall = $urandom_range(600, 50);
    end else
      fwd_ready = $urandom_range(99, 0) >= share;
    if (eq_stall > 0) begin
      eq_ready = 0;
      eq_stall--;
    end else if ($urandom_range(2999, 0) == 0) begin
      eq_ready = 0;
      eq_stall = $urandom_range(400, 100);
    end else
      eq_ready = $urandom_range(99, 0) >= share;
  endfunction

  function automatic bit case_done();
    return line >= stim.size() && !offering && idle_left == 0 && fwd_received >= fwd_expected.size()
        && eq_received >= eq_expected.size() && writes.size() == 0 && ack_due < 0
        && estimates_done >= estimate_base.size();
  endfunction

  function automatic void report_missing();
    if (fwd_received < fwd_expected.size())
      fail($sformatf("%0d of %0d forward items arrived, next expected %s", fwd_received, fwd_expected.size(),
                     show_fwd(fwd_expected[fwd_received])));
    if (eq_received < eq_expected.size())
      fail($sformatf("%0d of %0d outputs arrived, next expected %s", eq_received, eq_expected.size(),
                     show(eq_expected[eq_received])));
    if (line < stim.size() || offering)
      fail($sformatf("stimulus stuck at line %0d of %0d (valid %0d ready %0d), %0d of %0d estimates written",
                     line, stim.size(), spec_valid, spec_ready, estimates_done, estimate_base.size()));
  endfunction

  function automatic void run_step();
    link_step();
    if (phase != RUN)
      return;
    estimator_step();
    decoder_step();
    pressure_step();
    if (cycle - release_cycle == resync_at)
      frm_resync = 1;

    if (case_done()) begin
      $display("[%0d] %s: %0d forward items, %0d estimates and %0d outputs checked", cycle, case_name,
               fwd_received, estimates_done, eq_received);
      phase = DRAIN;
      drain_left = DRAIN_CYCLES;
    end else if (line >= stim.size() && !offering && cycle - progress > OUTPUT_WAIT) begin
      report_missing();
      phase = DRAIN;
      drain_left = DRAIN_CYCLES;
    end
  endfunction

  function automatic void step();
    case (phase)
      RESET: begin
        fwd_ready = 0;
        eq_ready = pressure == 0 ? 1'b1 : 1'($urandom_range(1, 0));
        reset_left--;
        if (reset_left <= 0) begin
          if (case_index >= names.size()) begin
            finish_run();
            return;
          end
          rst_n = 1;
          release_cycle = cycle;
          phase = RUN;
          run_step();
        end else if (hold_in_reset && !offering && stim.size() > 0 && stim[0].op == "I") begin
          line = 1;
          offer(stim[0]);
        end
      end
      RUN: run_step();
      DRAIN: begin
        spec_valid = 0;
        rsp_valid = 0;
        cfg_ack = 0;
        frm_valid = 0;
        frm_resync = 0;
        pressure_step();
        drain_left--;
        if (drain_left <= 0) begin
          if (case_index + 1 >= names.size()) begin
            finish_run();
            return;
          end
          assert_reset(RESET_CYCLES, 0);
          next_case(0);
        end
      end
      default: ;
    endcase
  endfunction

  // Link labels, for the latency and pace figures
  function automatic void note_data(bit last);
    if (block_label % 2 == 1) begin
      b_bins.push_back('{cycle, 9'(block_position)});
      if (block_position == 0) begin
        block_start = cycle;
        block_steady = 1;
      end else if (valid_dropped)
        block_steady = 0;
    end
    block_position++;
    if (last || block_position == BLOCK) begin
      if (block_label % 2 == 1 && block_position == BLOCK && block_steady) begin
        real per_bin = real'(cycle - block_start) / real'(BLOCK - 1);
        if (per_bin > worst_bin_cycles)
          worst_bin_cycles = per_bin;
        measured_blocks++;
      end
      block_label = (block_label + 1) % 4;
      block_position = 0;
    end
  endfunction

  // Uncontended pilots: at pressure 0, a pilot offered back to back goes at one item a cycle,
  // less at most eight cycles while the forward path fills
  function automatic void note_pilot(bit last);
    if (pilot_skip) begin
      pilot_skip = !last;
      return;
    end
    if (pilot_items == 0) begin
      pilot_start = cycle;
      pilot_gap = 0;
    end
    pilot_items++;
    if (last || pilot_items == BLOCK) begin
      if (pressure == 0 && !pilot_gap && cycle - pilot_start > pilot_items - 1 + PILOT_SLACK)
        fail($sformatf("pilot of %0d items offered back to back took %0d cycles", pilot_items,
                       cycle - pilot_start + 1));
      pilot_skip = !last;
      pilot_items = 0;
    end
  endfunction

  function automatic void spec_transfer();
    progress = cycle;
    accepted = 1;
    spec_taken = 1;
    if (wait_ack)
      fail($sformatf("link item (kind %0d) accepted before the cycle after the configuration acknowledge", spec_kind));
    valid_dropped = 0;
    case (spec_kind)
      2'd0: begin
        if (cycle - last_data_cycle < CYCLES_PER_BIN)
          fail($sformatf("data items accepted %0d cycles apart", cycle - last_data_cycle));
        last_data_cycle = cycle;
        pilot_items = 0;
        pilot_skip = 0;
        note_data(spec_last);
      end
      2'd1: begin
        block_label = 0;
        block_position = 0;
        note_pilot(spec_last);
      end
      2'd2: begin
        pilot_items = 0;
        pilot_skip = 0;
        if (spec_last)
          wait_ack = 1;
      end
      default: begin
        pilot_items = 0;
        pilot_skip = 0;
      end
    endcase
  endfunction

  function automatic void fwd_transfer(fwd_t got);
    int index = fwd_received++;
    progress = cycle;
    if (index >= fwd_expected.size())
      fail($sformatf("forward item %0d: none expected, got %s", index, show_fwd(got)));
    else if (got != fwd_expected[index])
      fail($sformatf("forward item %0d: expected %s, got %s", index, show_fwd(fwd_expected[index]), show_fwd(got)));
    if (got.kind == 2'd1)
      forward_pilot(got);
    else if (got.kind inside {2'd2, 2'd3})
      forward_config(got);
    else
      fail($sformatf("forward item %0d of kind 0", index));
  endfunction

  // Both items of a bin: X1(i) then X2(j) with i = (512 - j) mod 512, the same err, and last on X2 alone
  function automatic void check_pair(int index, item_t got);
    if (!got.sel) begin
      if (first_seen || got.last)
        fail($sformatf("output %0d: X1 out of place, %s", index, show(got)));
      first_item = got;
      first_seen = 1;
      return;
    end
    if (!first_seen || first_item.bin != 9'(BLOCK - got.bin) || first_item.err != got.err)
      fail($sformatf("output %0d: X2 %s does not match X1 %s", index, show(got), show(first_item)));
    first_seen = 0;
  endfunction

  function automatic void eq_transfer(item_t got);
    int index = eq_received++;
    item_t want;
    progress = cycle;
    if (index >= eq_expected.size()) begin
      fail($sformatf("output %0d: none expected, got %s", index, show(got)));
      return;
    end
    check_pair(index, got);
    want = eq_expected[index];
    if (got.bin != want.bin || got.sel != want.sel || got.last != want.last || got.err != want.err
        || (want.known && got.data != want.data))
      fail($sformatf("output %0d: expected %s, got %s", index, show(want), show(got)));

    // Both parts of an equalized bin saturate to [-32767, 32767]
    if (want.known && (got.data[31:16] == 16'h8000 || got.data[15:0] == 16'h8000))
      fail($sformatf("output %0d: X%0d of bin %03h holds -32768, outside [-32767, 32767]", index, got.sel + 1,
                     got.bin));

    if (measuring() && got.sel) begin
      b_bin_t bin = b_bins.size() > 0 ? b_bins.pop_front() : '{-1, '0};
      if (bin.cycle == -1 || bin.bin != got.bin)
        fail($sformatf("output %0d: X2 of bin %03h does not follow the oldest B bin", index, got.bin));
      else if (cycle - int'(bin.cycle) > worst_latency)
        worst_latency = cycle - int'(bin.cycle);
    end
  endfunction

  // Monitors, on values before the edge
  always @(posedge clk) begin
    fwd_t fwd_now;
    item_t eq_now;
    int after;
    cycle++;
    if (cycle > RUN_LIMIT)
      abort_run("run limit reached");
    if (phase == RUN && cycle - progress > IDLE_LIMIT) begin
      $display("[%0d] %s: line %0d of %0d, forward %0d of %0d, outputs %0d of %0d, estimates %0d of %0d",
               cycle, case_name, line, stim.size(), fwd_received, fwd_expected.size(), eq_received,
               eq_expected.size(), estimates_done, estimate_base.size());
      abort_run("watchdog expired");
    end

    fwd_now = '{fwd_kind, fwd_last, fwd_data};
    eq_now.data = eq_data;
    eq_now.known = 1;
    eq_now.bin = eq_bin;
    eq_now.sel = eq_sel;
    eq_now.last = eq_last;
    eq_now.err = eq_err;

    if (!rst_n) begin
      if (spec_ready || eq_valid || fwd_valid || fwd_data != '0 || fwd_kind != '0 || fwd_last)
        fail($sformatf("during reset: spec_ready %0d eq_valid %0d fwd_valid %0d fwd %s", spec_ready, eq_valid,
                       fwd_valid, show_fwd(fwd_now)));
      reset_seen = 1;
      fwd_held = 0;
      eq_held = 0;
    end else if (reset_seen && !ending) begin
      // Edges counted from the first after the release
      after = cycle - release_cycle;
      // test_mode passes rst_n straight to the registers, so the release takes effect at
      // once, two edges earlier than through the synchronizer
      if (!test_mode && after <= 2 && spec_ready)
        fail($sformatf("spec_ready 1 at clk edge %0d after reset", after));
      if (test_mode && after == 2 && !spec_taken && !spec_ready)
        fail("test mode: link neither ready nor taken by the second clk edge after reset");
      if (after == 4 && !spec_taken && !spec_ready)
        fail("link neither ready nor taken by the fourth clk edge after reset");

      if (spec_valid && spec_ready)
        spec_transfer();

      if (fwd_held && (!fwd_valid || fwd_now != fwd_held_item))
        fail($sformatf("forward item changed while stalled, held %s, now valid %0d %s", show_fwd(fwd_held_item),
                       fwd_valid, show_fwd(fwd_now)));
      fwd_held = fwd_valid && !fwd_ready;
      fwd_held_item = fwd_now;
      if (fwd_valid && fwd_ready)
        fwd_transfer(fwd_now);

      if (eq_held && (!eq_valid || eq_now != eq_held_item))
        fail($sformatf("output changed while stalled, held %s, now valid %0d %s", show(eq_held_item), eq_valid,
                       show(eq_now)));
      eq_held = eq_valid && !eq_ready;
      eq_held_item = eq_now;
      if (eq_valid && eq_ready)
        eq_transfer(eq_now);

      if (cfg_ack)
        wait_ack = 0;
    end
  end

  // Drivers, a little after each edge
  initial begin
    automatic string test = "";
    automatic int start = 0;
    if (!$value$plusargs("test=%s", test))
      abort_run("no +test=<name> given");
    void'($value$plusargs("pressure=%d", pressure));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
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

    #(DRIVE_DELAY);
    assert_reset(RESET_CYCLES, 0);
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      step();
    end
  end

endmodule

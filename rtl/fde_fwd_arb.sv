// Forward-port input buffers and the two channel arbiters. Each partition's
// forward wire lands in a two-entry buffer whose ready is registered, so a
// full-rate stream never stalls. One round-robin arbiter hands whole pilots to
// the estimator and another hands whole configuration packets to the decoder.
// A pilot is not started while the estimator is busy or a table load is open
// or waiting.
module fde_fwd_arb
  import fde_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [CHANNELS-1:0]       fwd_valid,
  output logic [CHANNELS-1:0]       fwd_ready,
  input  logic [CHANNELS-1:0][31:0] fwd_data,
  input  logic [CHANNELS-1:0][1:0]  fwd_kind,
  input  logic [CHANNELS-1:0]       fwd_last,

  input  logic                      est_busy,
  input  logic                      table_request,
  input  logic                      table_busy,
  output logic                      pilot_valid,
  output logic [1:0]                pilot_channel,
  output logic [31:0]               pilot_data,
  output logic                      pilot_last,

  output logic                      config_valid,
  input  logic                      config_ready,
  output logic [1:0]                config_channel,
  output logic [31:0]               config_data,
  output logic [1:0]                config_kind,
  output logic                      config_last
);

  typedef struct packed {
    logic [1:0]  kind;
    logic        last;
    logic [31:0] data;
  } item_t;

  // First requester after the previous grant
  function automatic logic [1:0] round_robin(input logic [CHANNELS-1:0] request, input logic [1:0] previous);
    logic [1:0] candidate;
    round_robin = previous;
    for (int step = CHANNELS; step >= 1; step--) begin
      candidate = previous + 2'(step);
      if (request[candidate]) begin
        round_robin = candidate;
      end
    end
  endfunction

  // Input buffers
  item_t [CHANNELS-1:0]      slot0_q;
  item_t [CHANNELS-1:0]      slot1_q;
  logic [CHANNELS-1:0][1:0]  count_q;
  logic [CHANNELS-1:0][1:0]  count_next;
  logic [CHANNELS-1:0]       write_slot_q;
  logic [CHANNELS-1:0]       read_slot_q;
  logic [CHANNELS-1:0]       push;
  logic [CHANNELS-1:0]       pop;
  item_t [CHANNELS-1:0]      head;
  logic [CHANNELS-1:0]       head_valid;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      push[c] = fwd_valid[c] & fwd_ready[c];
      head[c] = read_slot_q[c] ? slot1_q[c] : slot0_q[c];
      head_valid[c] = count_q[c] != 2'd0;
      count_next[c] = count_q[c] + 2'(push[c]) - 2'(pop[c]);
    end
  end

  // Entries load straight from the top wires
  for (genvar c = 0; c < CHANNELS; c++) begin : g_slot
    item_t slot0;
    item_t slot1;
    logic  slot0_clk;
    logic  slot1_clk;

    fde_clock_gate u_gate_slot0 (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (push[c] & ~write_slot_q[c]),
      .scan_en  (scan_en),
      .gated_clk(slot0_clk)
    );

    fde_clock_gate u_gate_slot1 (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (push[c] & write_slot_q[c]),
      .scan_en  (scan_en),
      .gated_clk(slot1_clk)
    );

    always_ff @(posedge slot0_clk) begin
      slot0 <= {fwd_kind[c], fwd_last[c], fwd_data[c]};
    end

    always_ff @(posedge slot1_clk) begin
      slot1 <= {fwd_kind[c], fwd_last[c], fwd_data[c]};
    end

    assign slot0_q[c] = slot0;
    assign slot1_q[c] = slot1;
  end

  // Ready is taken away while the next cycle could bring a third item
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      write_slot_q <= '0;
      read_slot_q <= '0;
      fwd_ready <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        count_q[c] <= count_next[c];
        write_slot_q[c] <= write_slot_q[c] ^ push[c];
        read_slot_q[c] <= read_slot_q[c] ^ pop[c];
        fwd_ready[c] <= count_next[c] < 2'd2;
      end
    end
  end

  // Pilot arbiter
  logic [CHANNELS-1:0] pilot_request;
  logic                pilot_active_q;
  logic [1:0]          pilot_owner_q;
  logic [1:0]          pilot_previous_q;
  logic                pilot_open;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      pilot_request[c] = head_valid[c] & (head[c].kind == KIND_PILOT);
    end
  end

  assign pilot_channel = pilot_active_q ? pilot_owner_q : round_robin(pilot_request, pilot_previous_q);
  assign pilot_open = pilot_active_q | ~(est_busy | table_busy | table_request);
  assign pilot_valid = pilot_open & (pilot_active_q ? pilot_request[pilot_owner_q] : |pilot_request);
  assign pilot_data = head[pilot_channel].data;
  assign pilot_last = head[pilot_channel].last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_active_q <= 1'b0;
      pilot_owner_q <= '0;
      pilot_previous_q <= '0;
    end else if (pilot_valid) begin
      pilot_active_q <= ~pilot_last;
      pilot_owner_q <= pilot_channel;
      pilot_previous_q <= pilot_channel;
    end
  end

  // Configuration arbiter
  logic [CHANNELS-1:0] config_request;
  logic                config_active_q;
  logic [1:0]          config_owner_q;
  logic [1:0]          config_previous_q;
  logic                config_take;
  logic                config_end;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      config_request[c] = head_valid[c] & ((head[c].kind == KIND_CONFIG) | (head[c].kind == FWD_KIND_ABORT));
    end
  end

  assign config_channel = config_active_q ? config_owner_q : round_robin(config_request, config_previous_q);
  assign config_valid = config_active_q ? config_request[config_owner_q] : |config_request;
  assign config_data = head[config_channel].data;
  assign config_kind = head[config_channel].kind;
  assign config_last = head[config_channel].last;
  assign config_take = config_valid & config_ready;
  assign config_end = config_last | (config_kind == FWD_KIND_ABORT);

  // A packet keeps the grant from its header on, also while the decoder holds it back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_active_q <= 1'b0;
      config_owner_q <= '0;
      config_previous_q <= '0;
    end else if (config_valid) begin
      config_active_q <= ~(config_take & config_end);
      config_owner_q <= config_channel;
      config_previous_q <= config_channel;
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      pop[c] = (pilot_valid & (pilot_channel == 2'(c))) | (config_take & (config_channel == 2'(c)));
    end
  end

endmodule

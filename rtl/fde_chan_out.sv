// Output buffer of the equalized link: four items, the first of them in the port register
module fde_chan_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reserve,
  output logic        room,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic [8:0]  push_bin,
  input  logic        push_sel,
  input  logic        push_last,
  input  logic        push_err,

  output logic        eq_valid,
  input  logic        eq_ready,
  output logic [31:0] eq_data,
  output logic [8:0]  eq_bin,
  output logic        eq_sel,
  output logic        eq_last,
  output logic        eq_err
);

  typedef struct packed {
    logic [31:0] data;
    logic [8:0]  bin;
    logic        sel;
    logic        last;
    logic        err;
  } item_t;

  item_t      incoming;
  item_t      queue [3];
  logic [1:0] write_index;
  logic [1:0] write_count;
  logic [1:0] read_index;
  logic [1:0] read_count;
  logic [1:0] queued;
  logic       pending;
  logic       advance;
  logic       load;
  logic [2:0] promised;
  logic [2:0] held;
  logic       port_clk;

  // eq_ready arrives late in the cycle, at 6.58 ns of input delay, so it only opens the port's
  // clock gate and steps eq_valid. The read side of the queue counts on the gated clock.
  // The gate's enable is an AND-OR cell whose AND term takes eq_ready, with the rest of the
  // enable and the reset term made ahead of it: mapped freely, eq_ready passed three gates
  // and the gate's own reset OR to the cell's GATE pin, 14 ps short of the gate's setup
  // time at the slow corner (run 043's partition).
  assign incoming = {push_data, push_bin, push_sel, push_last, push_err};
  assign queued = write_count - read_count;
  assign pending = queued != 2'd0;
  assign advance = !eq_valid || eq_ready;
  assign load = advance && (pending || push);

  // Places promised to the periods already started, or held in the queue and the port
  assign held = promised + 3'(queued) + 3'(eq_valid);
  assign room = held <= 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      promised <= '0;
    end else begin
      promised <= promised + (reserve ? 3'd2 : 3'd0) - (push ? 3'd1 : 3'd0);
    end
  end

  // Every push is written into the queue. One that goes straight to the port is counted out again
  // at the same edge, since the port then loads from an empty queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_count <= '0;
    end else if (push) begin
      write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      write_count <= write_count + 2'd1;
    end
  end

  for (genvar n = 0; n < 3; n++) begin : g_queue
    item_t item;
    logic  queue_clk;

    fde_clock_gate u_gate_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (push && write_index == 2'(n)),
      .scan_en  (scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      item <= incoming;
    end

    assign queue[n] = item;
  end

  // Port register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else if (advance) begin
      eq_valid <= pending || push;
    end
  end

  logic demand;
  logic port_open_early;
  logic port_open;

  assign demand = pending || push;
  assign port_open_early = (!eq_valid && demand) || !rst_n;

  // port_open = load || !rst_n
  sg13g2_a21o_2 u_port_open (
    .A1(eq_ready),
    .A2(demand),
    .B1(port_open_early),
    .X (port_open)
  );

  fde_clock_gate #(
    .RESET_IN_ENABLE(1'b1)
  ) u_gate_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (port_open),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_data <= '0;
      eq_bin <= '0;
      eq_sel <= 1'b0;
      eq_last <= 1'b0;
      eq_err <= 1'b0;
      read_index <= '0;
      read_count <= '0;
    end else begin
      {eq_data, eq_bin, eq_sel, eq_last, eq_err} <= pending ? queue[read_index] : incoming;
      read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      read_count <= read_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && queued == 2'd3 && !load));
      assert (held <= 3'd4);
    end
  end

endmodule

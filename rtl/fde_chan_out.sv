// Output buffer of the equalized link: four items, the first of them in the port register
module fde_chan_out (
  input  logic        clk,
  input  logic        rst_n,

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
  logic [1:0] queue_count;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic       taken;
  logic       advance;
  logic       from_queue;
  logic       to_queue;
  logic [2:0] credits;

  assign incoming = {push_data, push_bin, push_sel, push_last, push_err};
  assign taken = eq_valid && eq_ready;
  assign advance = !eq_valid || taken;
  assign from_queue = advance && queue_count != 2'd0;
  assign to_queue = push && !(advance && queue_count == 2'd0);
  assign room = credits >= 3'd2;

  // Places promised to the periods already started, less the items taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'd4;
    end else begin
      credits <= credits - (reserve ? 3'd2 : 3'd0) + (taken ? 3'd1 : 3'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_data <= '0;
      eq_bin <= '0;
      eq_sel <= 1'b0;
      eq_last <= 1'b0;
      eq_err <= 1'b0;
    end else if (advance) begin
      eq_valid <= from_queue || push;
      if (from_queue || push) begin
        {eq_data, eq_bin, eq_sel, eq_last, eq_err} <= from_queue ? queue[queue_read] : incoming;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_count <= queue_count + 2'(to_queue) - 2'(from_queue);
      if (to_queue) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (from_queue) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_queue) begin
      queue[queue_write] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && queue_count == 2'd3 && !from_queue));
    end
  end

endmodule

// spec_ready after a configuration item that is not a packet's final word, judged at the
// ports of fde_chan
//
// Interface, Link items: spec<c>_ready is 0 only in the cases listed there. None of them
// follows a configuration item without last that ends no pilot, while the forward port
// takes every item: such an item is not held, is no packet's final item and cuts nothing.
// So in the cycle after its transfer spec_ready must be 1, whenever fwd_ready has been 1
// from the cycle before the transfer to the cycle after it. A link that dropped spec_ready
// after each such item would take a packet at half rate (a mutant of the link's ready term
// for configuration items survived the partition's bench without this check).
module fde_chan_link_ready #(
  parameter int BLOCK = 512
) (
  input logic       clk,
  input logic       rst_n,
  input logic       spec_valid,
  input logic       spec_ready,
  input logic [1:0] spec_kind,
  input logic       spec_last,
  input logic       fwd_ready
);

  localparam logic [1:0] KIND_PILOT = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // Out of reset two edges after rst_n rises, as behind the partition's reset synchronizer
  logic [1:0] released;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released <= {released[0], 1'b1};
    end
  end

  // Each falling edge judges the cycle that the rising edge before it opened: the bench drives
  // its inputs 1 ns after the rising edge, and spec_ready is a register output.
  bit running = 1'b0;
  bit pilot_open = 1'b0;
  int pilot_items = 0;
  bit fwd_ready_before = 1'b0;
  bit config_taken = 1'b0;
  bit config_fwd_ready = 1'b0;
  int checked = 0;
  int failures = 0;

  always @(negedge clk) begin
    bit transfer;

    if (!rst_n || !released[1]) begin
      running = 1'b0;
      pilot_open = 1'b0;
      pilot_items = 0;
      config_taken = 1'b0;
      fwd_ready_before = 1'b0;
    end else begin
      transfer = spec_valid && spec_ready;

      // The cycle after a configuration item without last that ended no pilot
      if (running && config_taken && config_fwd_ready && fwd_ready) begin
        checked++;
        if (!spec_ready) begin
          failures++;
          $error("fde_chan_link_ready: spec_ready 0 in the cycle after a configuration item without last, with fwd_ready 1 throughout");
        end
      end

      config_taken = transfer && spec_kind == KIND_CONFIG && !spec_last && !pilot_open;
      config_fwd_ready = fwd_ready_before && fwd_ready;

      // A pilot is open from an item without last until its last or 512th item, and an item of
      // another kind ends it
      if (transfer) begin
        if (spec_kind == KIND_PILOT) begin
          pilot_items = pilot_open ? pilot_items + 1 : 1;
          pilot_open = !spec_last && pilot_items < BLOCK;
        end else begin
          pilot_open = 1'b0;
          pilot_items = 0;
        end
      end

      fwd_ready_before = fwd_ready;
      running = 1'b1;
    end
  end

  final begin
    $display("fde_chan_link_ready: %0d cycles after a configuration item checked, %0d failures", checked, failures);
  end

endmodule

bind fde_chan fde_chan_link_ready u_link_ready_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .spec_valid(spec_valid),
  .spec_ready(spec_ready),
  .spec_kind (spec_kind),
  .spec_last (spec_last),
  .fwd_ready (fwd_ready)
);

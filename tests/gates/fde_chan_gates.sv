// Clock-gate checks of the channel partition

// Equalizer
module fde_chan_eq_gates
  import fde_pkg::*;
#(
  parameter int TAGS = 4,
  parameter int TAG_DUE = 3
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic [CYCLES_PER_BIN-1:0] slot,
  input logic [CYCLES_PER_BIN-1:0] copy,
  input logic [TAGS-1:0]           tag_valid,
  input logic                      entry_equalize,
  input logic                      bin_valid,
  input logic                      bin_equalize,
  input logic                      out_room,
  input logic                      slot_open,
  input logic                      entry_open,
  input logic                      operand_open,
  input logic                      tag_open,
  input logic                      gram_open,
  input logic                      gram_out_open,
  input logic                      adjugate_open,
  input logic                      adjugate_out_open,
  input logic                      reciprocal_open,
  input logic                      scale_open
);

  localparam int C = CYCLES_PER_BIN;

  logic stalled;
  logic in_flight;
  logic waiting;

  // The chain stops at slot 0 while the output buffer has no room for the two items of the bin
  // that is due in the coming period.
  assign stalled = slot[0] && tag_valid[TAG_DUE] && !out_room;
  assign in_flight = entry_equalize || (|tag_valid);

  // The counter's copies wait at slot C - 1 until an equalized bin enters there with the counter
  assign waiting = copy[C-1] && !in_flight && !(slot[C-1] && bin_valid && bin_equalize);

  always @(posedge clk) begin
    if (rst_n) begin
      // Copies of the slot counter
      assert (slot_open == (!stalled && !waiting))
        else $error("u_eq.u_gate_slot open %0b, slot %b, copies %b, stalled %0b, waiting %0b", slot_open, slot, copy, stalled, waiting);

      // Entry register
      assert (entry_open == (slot[C-1] && bin_valid))
        else $error("u_eq.u_gate_entry open %0b, slot %b, bin offered %0b", entry_open, slot, bin_valid);

      // Gram operands
      assert (operand_open == (slot[2 % C] && !stalled && entry_equalize))
        else $error("u_eq.u_gate_operand open %0b, slot %b, stalled %0b, equalized bin %0b", operand_open, slot, stalled, entry_equalize);

      // Tags
      assert (tag_open == (slot[3 % C] && !stalled))
        else $error("u_eq.u_gate_tag open %0b, slot %b, stalled %0b", tag_open, slot, stalled);

      // Gram products and sums
      assert (gram_open == (!stalled && (entry_equalize || tag_valid[0])))
        else $error("u_eq.u_gate_gram open %0b, stalled %0b, equalized bin %0b, tags %b", gram_open, stalled, entry_equalize, tag_valid);

      // Gram results
      assert (gram_out_open == (slot[3 % C] && !stalled && tag_valid[0]))
        else $error("u_eq.u_gate_gram_out open %0b, slot %b, stalled %0b, tags %b", gram_out_open, slot, stalled, tag_valid);

      // Adjugate products and U sums
      assert (adjugate_open == (!stalled && in_flight))
        else $error("u_eq.u_gate_adjugate open %0b, stalled %0b, equalized bin %0b, tags %b", adjugate_open, stalled, entry_equalize, tag_valid);

      // U values
      assert (adjugate_out_open == (slot[4 % C] && !stalled && tag_valid[2]))
        else $error("u_eq.u_gate_adjugate_out open %0b, slot %b, stalled %0b, tags %b", adjugate_out_open, slot, stalled, tag_valid);

      // Reciprocal step
      assert (reciprocal_open == (!stalled && in_flight))
        else $error("u_eq.u_gate_reciprocal open %0b, stalled %0b, equalized bin %0b, tags %b", reciprocal_open, stalled, entry_equalize, tag_valid);

      // Scale step
      assert (scale_open == (!stalled && in_flight))
        else $error("u_eq.u_gate_scale open %0b, stalled %0b, equalized bin %0b, tags %b", scale_open, stalled, entry_equalize, tag_valid);
    end
  end

endmodule

// Link buffer and spare forward item
module fde_chan_link_gates (
  input logic       clk,
  input logic       rst_n,
  input logic       write_ptr,
  input logic       fwd_valid,
  input logic       fwd_ready,
  input logic       spare_valid,
  input logic [1:0] entry_open,
  input logic       spare_open
);

  // Each edge judges the cycle before it from the registers' change at that edge
  logic       was_running = 1'b0;
  logic       was_write_ptr;
  logic       was_fwd_valid;
  logic       was_fwd_ready;
  logic       was_spare_valid;
  logic [1:0] was_entry_open;
  logic       was_spare_open;
  int         pushed;

  // An item was pushed when the port register and the spare hold one more than before,
  // counting the one that the port passed on.
  assign pushed = int'(fwd_valid) + int'(spare_valid) - int'(was_fwd_valid) - int'(was_spare_valid)
                + int'(was_fwd_valid && was_fwd_ready);

  always @(posedge clk) begin
    if (was_running && rst_n) begin
      // Buffer entries: the write pointer moves on at every write
      for (int n = 0; n < 2; n++) begin
        assert (was_entry_open[n] == (was_write_ptr == 1'(n) && write_ptr != was_write_ptr))
          else $error("u_link.g_entry[%0d].u_gate_entry open %0b, write pointer %0b and then %0b",
                      n, was_entry_open[n], was_write_ptr, write_ptr);
      end

      // Spare forward item
      assert (was_spare_open == (pushed == 1))
        else $error("u_link.u_gate_spare open %0b, forward port and spare held %0b %0b and then %0b %0b, fwd_ready %0b",
                    was_spare_open, was_fwd_valid, was_spare_valid, fwd_valid, spare_valid, was_fwd_ready);
    end

    was_running <= rst_n;
    was_write_ptr <= write_ptr;
    was_fwd_valid <= fwd_valid;
    was_fwd_ready <= fwd_ready;
    was_spare_valid <= spare_valid;
    was_entry_open <= entry_open;
    was_spare_open <= spare_open;
  end

endmodule

// Output queue
module fde_chan_out_gates (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] write_index,
  input logic [2:0] queue_open
);

  logic       was_running = 1'b0;
  logic [1:0] was_write_index;
  logic [2:0] was_queue_open;

  always @(posedge clk) begin
    if (was_running && rst_n) begin
      // Queue items: the write index moves on at every push
      for (int n = 0; n < 3; n++) begin
        assert (was_queue_open[n] == (was_write_index == 2'(n) && write_index != was_write_index))
          else $error("u_out.g_queue[%0d].u_gate_queue open %0b, write index %0d and then %0d",
                      n, was_queue_open[n], was_write_index, write_index);
      end
    end

    was_running <= rst_n;
    was_write_index <= write_index;
    was_queue_open <= queue_open;
  end

endmodule

// These checks see the modules' registers in RTL runs only. A mutant run flattens the partition
// and drops every name but the kit's cells and macros, so there only the port checks stand.
bind fde_chan_eq fde_chan_eq_gates #(
  .TAGS   (TAGS),
  .TAG_DUE(TAG_DUE)
) u_gate_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .slot             (slot),
  .copy             (slot_copy[0]),
  .tag_valid        (tag_valid),
  .entry_equalize   (entry_equalize),
  .bin_valid        (bin_valid),
  .bin_equalize     (bin_equalize),
  .out_room         (out_room),
  .slot_open        (u_gate_slot.open),
  .entry_open       (u_gate_entry.open),
  .operand_open     (u_gate_operand.open),
  .tag_open         (u_gate_tag.open),
  .gram_open        (u_gate_gram.open),
  .gram_out_open    (u_gate_gram_out.open),
  .adjugate_open    (u_gate_adjugate.open),
  .adjugate_out_open(u_gate_adjugate_out.open),
  .reciprocal_open  (u_gate_reciprocal.open),
  .scale_open       (u_gate_scale.open)
);

bind fde_chan_link fde_chan_link_gates u_gate_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .write_ptr  (write_ptr),
  .fwd_valid  (fwd_valid),
  .fwd_ready  (fwd_ready),
  .spare_valid(spare_valid),
  .entry_open ({g_entry[1].u_gate_entry.open, g_entry[0].u_gate_entry.open}),
  .spare_open (u_gate_spare.open)
);

bind fde_chan_out fde_chan_out_gates u_gate_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .write_index(write_index),
  .queue_open ({g_queue[2].u_gate_queue.open, g_queue[1].u_gate_queue.open, g_queue[0].u_gate_queue.open})
);

// Gates seen at the ports and macros
bind fde_chan fde_chan_gate_ports u_gate_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .eq_valid (eq_valid),
  .eq_ready (eq_ready),
  .fwd_valid(fwd_valid),
  .fwd_ready(fwd_ready)
);

// Equalizer gates while no B bin is in flight, seen at the ports and gate cells
bind fde_chan fde_chan_eq_idle u_idle_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .spec_valid(spec_valid),
  .spec_ready(spec_ready),
  .spec_kind (spec_kind),
  .eq_valid  (eq_valid)
);

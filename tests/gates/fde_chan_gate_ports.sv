// Partition clock gates judged at the link ports and the macros
module fde_chan_gate_ports #(
  parameter string PARTITION = "",
  parameter bit    FORWARD = 1'b1
) (
  input logic clk,
  input logic rst_n,
  input logic eq_valid,
  input logic eq_ready,
  input logic fwd_valid,
  input logic fwd_ready
);

  string partition;
  string base;

  // Partition path, the bound module's own or one below it
  initial begin
    partition = fde_gate_pins::parent($sformatf("%m"), 1);
    if (PARTITION != "") begin
      partition = {partition, ".", PARTITION};
    end
    base = {partition, "."};
  end

  // Out of reset two edges after rst_n rises, as behind the partition's reset synchronizer
  logic [1:0] released;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released <= {released[0], 1'b1};
    end
  end

  // Each falling edge judges the cycle that the rising edge before it closed. The was_ values
  // are that cycle's, eq_valid and fwd_valid are already the next one's. The ready inputs must
  // change ahead of the falling edge, as the benches drive them 1 ns after the rising edge.
  bit was_running = 1'b0;
  bit was_eq_valid;
  bit was_eq_ready;
  bit was_fwd_valid;
  bit was_fwd_ready;
  bit was_store_read;
  bit was_bank_read [2];

  always @(negedge clk) begin
    bit store_read;
    bit bank_read [2];
    string bank;

    if (was_running && rst_n) begin
      // Port register loads
      assert (fde_gate_pins::opened({base, "u_out.u_gate_port"}) == ((!was_eq_valid || was_eq_ready) && eq_valid))
        else $error("u_out.u_gate_port in %s: open %0b while eq_valid %0b, eq_ready %0b and then eq_valid %0b",
                    partition, fde_gate_pins::opened({base, "u_out.u_gate_port"}), was_eq_valid, was_eq_ready, eq_valid);

      if (FORWARD) begin
        assert (fde_gate_pins::opened({base, "u_link.u_gate_forward"}) == ((!was_fwd_valid || was_fwd_ready) && fwd_valid))
          else $error("u_link.u_gate_forward in %s: open %0b while fwd_valid %0b, fwd_ready %0b and then fwd_valid %0b",
                      partition, fde_gate_pins::opened({base, "u_link.u_gate_forward"}), was_fwd_valid, was_fwd_ready, fwd_valid);
      end

      // Store read returns
      assert (fde_gate_pins::opened({base, "u_store_blk.u_gate_capture"}) == was_store_read)
        else $error("u_store_blk.u_gate_capture in %s: open %0b after a store read %0b",
                    partition, fde_gate_pins::opened({base, "u_store_blk.u_gate_capture"}), was_store_read);

      // Bank reads return. Word j is read together with store word i, and word i a cycle earlier.
      for (int b = 0; b < 2; b++) begin
        bank = $sformatf("%su_resp.g_capture[%0d].", base, b);
        assert (fde_gate_pins::opened({bank, "u_gate_capture_i"}) == (was_bank_read[b] && !was_store_read))
          else $error("u_resp.g_capture[%0d].u_gate_capture_i in %s: open %0b after a bank read %0b with a store read %0b",
                      b, partition, fde_gate_pins::opened({bank, "u_gate_capture_i"}), was_bank_read[b], was_store_read);
        assert (fde_gate_pins::opened({bank, "u_gate_capture_j"}) == (was_bank_read[b] && was_store_read))
          else $error("u_resp.g_capture[%0d].u_gate_capture_j in %s: open %0b after a bank read %0b with a store read %0b",
                      b, partition, fde_gate_pins::opened({bank, "u_gate_capture_j"}), was_bank_read[b], was_store_read);
      end
    end

    // The next cycle
    store_read = 1'b0;
    bank_read = '{2{1'b0}};
    if (released == 2'b11 && rst_n) begin
      store_read = fde_gate_pins::read({base, "u_store_blk.u_store.u_macro"});
      bank_read[0] = fde_gate_pins::read({base, "u_resp.u_bank0.u_macro"});
      bank_read[1] = fde_gate_pins::read({base, "u_resp.u_bank1.u_macro"});
    end
    was_running = released == 2'b11 && rst_n;
    was_eq_valid = eq_valid;
    was_eq_ready = eq_ready;
    was_fwd_valid = fwd_valid;
    was_fwd_ready = fwd_ready;
    was_store_read = store_read;
    was_bank_read = bank_read;
  end

endmodule

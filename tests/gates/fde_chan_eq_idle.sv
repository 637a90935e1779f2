// Equalizer clock gates held shut while no B bin is in flight, judged at the partition's ports
module fde_chan_eq_idle
  import fde_pkg::*;
#(
  parameter string PARTITION = ""
) (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       spec_valid,
  input logic       spec_ready,
  input logic [1:0] spec_kind,
  input logic       eq_valid
);

  localparam int C = CYCLES_PER_BIN;

  // A B bin has its X2 item transferred at most 64 cycles after its acceptance. It then stays in
  // its last tag stage until the tags next shift, and the slot copies run on to slot C - 1 before
  // they wait, each within a bin period. A stall needs items in the output buffer, so eq_valid is
  // 1 throughout one. A bins count as well, since the ports do not tell them from B bins.
  localparam int IDLE = 64 + 2 * C;

  localparam int GATES = 5;
  localparam string GATE_NAME [GATES] = '{"u_eq.u_gate_gram", "u_eq.u_gate_adjugate", "u_eq.u_gate_reciprocal",
                                          "u_eq.u_gate_scale", "u_eq.u_gate_slot"};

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

  // Each falling edge judges the gates in the cycle that the rising edge before it closed, with
  // the quiet count taken at the falling edge in that cycle. A data item stays active from its
  // transfer until spec_ready returns, because the link holds spec_ready at 0 while the item
  // waits for the entry slot, a pilot's padding or an acknowledge.
  int  quiet = 0;
  int  was_quiet = 0;
  bit  data_held = 1'b0;
  int  checked = 0;
  int  failures = 0;

  always @(negedge clk) begin
    bit running;
    bit data_taken;

    // Gates of the cycle just closed
    if (was_quiet >= IDLE && rst_n) begin
      checked++;
      for (int gate = 0; gate < GATES; gate++) begin
        if (fde_gate_pins::opened({base, GATE_NAME[gate]})) begin
          failures++;
          $error("%s in %s: open after %0d cycles without a data item, eq_valid or reset",
                 GATE_NAME[gate], partition, was_quiet);
        end
      end
    end

    // Quiet count of this cycle
    running = released == 2'b11 && rst_n;
    data_taken = spec_valid && spec_ready && spec_kind == KIND_DATA;
    if (!running || spec_ready) begin
      data_held = 1'b0;
    end

    if (!running || scan_en || eq_valid || data_taken || data_held) begin
      quiet = 0;
    end else begin
      quiet++;
    end

    if (running && data_taken) begin
      data_held = 1'b1;
    end
    was_quiet = quiet;
  end

  final begin
    $display("fde_chan_eq_idle %s: %0d idle cycles checked, %0d failures", partition, checked, failures);
  end

endmodule

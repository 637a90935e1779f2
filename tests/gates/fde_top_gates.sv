// Clock-gate checks of the top level and of the partitions' gates seen at its ports

// Forward buffers
module fde_fwd_arb_gates
  import fde_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic [CHANNELS-1:0] fwd_valid,
  input logic [CHANNELS-1:0] fwd_ready,
  input logic [CHANNELS-1:0] write_slot,
  input logic [CHANNELS-1:0] slot0_open,
  input logic [CHANNELS-1:0] slot1_open
);

  always @(posedge clk) begin
    if (rst_n) begin
      // Channel c pushes an item into the place that its write pointer names
      for (int c = 0; c < CHANNELS; c++) begin
        assert (slot0_open[c] == (fwd_valid[c] && fwd_ready[c] && !write_slot[c]))
          else $error("u_fwd_arb.g_slot[%0d].u_gate_slot0 open %0b, fwd_valid %0b, fwd_ready %0b, write place %0b",
                      c, slot0_open[c], fwd_valid[c], fwd_ready[c], write_slot[c]);
        assert (slot1_open[c] == (fwd_valid[c] && fwd_ready[c] && write_slot[c]))
          else $error("u_fwd_arb.g_slot[%0d].u_gate_slot1 open %0b, fwd_valid %0b, fwd_ready %0b, write place %0b",
                      c, slot1_open[c], fwd_valid[c], fwd_ready[c], write_slot[c]);
      end
    end
  end

endmodule

// Estimator
module fde_est_gates
  import fde_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                pilot_valid,
  input logic                busy,
  input logic [CHANNELS-1:0] rsp_valid,
  input logic                datapath_open,
  input logic                response_open
);

  logic was_running = 1'b0;
  logic was_response_open;

  always @(posedge clk) begin
    if (rst_n) begin
      // Datapath: a pilot bin arrives or an estimate is in progress
      assert (datapath_open == (pilot_valid || busy))
        else $error("u_est.u_datapath_gate open %0b, pilot bin %0b, busy %0b", datapath_open, pilot_valid, busy);
    end

    // Response register: a word is written when some channel sees rsp_valid after the edge
    if (was_running && rst_n) begin
      assert (was_response_open == (|rsp_valid))
        else $error("u_est.u_response_gate open %0b, and then rsp_valid %b", was_response_open, rsp_valid);
    end

    was_running <= rst_n;
    was_response_open <= response_open;
  end

endmodule

// These two see the modules' registers in RTL runs only, as in the partition's checks
bind fde_fwd_arb fde_fwd_arb_gates u_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .fwd_valid (fwd_valid),
  .fwd_ready (fwd_ready),
  .write_slot(write_slot_q),
  .slot0_open({g_slot[3].u_gate_slot0.open, g_slot[2].u_gate_slot0.open, g_slot[1].u_gate_slot0.open, g_slot[0].u_gate_slot0.open}),
  .slot1_open({g_slot[3].u_gate_slot1.open, g_slot[2].u_gate_slot1.open, g_slot[1].u_gate_slot1.open, g_slot[0].u_gate_slot1.open})
);

bind fde_est fde_est_gates u_gate_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .pilot_valid  (pilot_valid),
  .busy         (busy),
  .rsp_valid    (rsp_valid),
  .datapath_open(u_datapath_gate.open),
  .response_open(u_response_gate.open)
);

// Partitions at the top's ports and macros. Their forward links lie inside the top, and the
// partition's own bench checks the gates that are not seen here.
bind fde_top fde_chan_gate_ports #(.PARTITION("u_chan0"), .FORWARD(1'b0)) u_gate_check0 (
  .clk      (clk),
  .rst_n    (rst_n),
  .eq_valid (eq0_valid),
  .eq_ready (eq0_ready),
  .fwd_valid(1'b0),
  .fwd_ready(1'b0)
);

bind fde_top fde_chan_gate_ports #(.PARTITION("u_chan1"), .FORWARD(1'b0)) u_gate_check1 (
  .clk      (clk),
  .rst_n    (rst_n),
  .eq_valid (eq1_valid),
  .eq_ready (eq1_ready),
  .fwd_valid(1'b0),
  .fwd_ready(1'b0)
);

bind fde_top fde_chan_gate_ports #(.PARTITION("u_chan2"), .FORWARD(1'b0)) u_gate_check2 (
  .clk      (clk),
  .rst_n    (rst_n),
  .eq_valid (eq2_valid),
  .eq_ready (eq2_ready),
  .fwd_valid(1'b0),
  .fwd_ready(1'b0)
);

bind fde_top fde_chan_gate_ports #(.PARTITION("u_chan3"), .FORWARD(1'b0)) u_gate_check3 (
  .clk      (clk),
  .rst_n    (rst_n),
  .eq_valid (eq3_valid),
  .eq_ready (eq3_ready),
  .fwd_valid(1'b0),
  .fwd_ready(1'b0)
);

// Equalizer gates of each partition while no B bin is in flight on its links
bind fde_top fde_chan_eq_idle #(.PARTITION("u_chan0")) u_idle_check0 (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .spec_valid(spec0_valid),
  .spec_ready(spec0_ready),
  .spec_kind (spec0_kind),
  .eq_valid  (eq0_valid)
);

bind fde_top fde_chan_eq_idle #(.PARTITION("u_chan1")) u_idle_check1 (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .spec_valid(spec1_valid),
  .spec_ready(spec1_ready),
  .spec_kind (spec1_kind),
  .eq_valid  (eq1_valid)
);

bind fde_top fde_chan_eq_idle #(.PARTITION("u_chan2")) u_idle_check2 (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .spec_valid(spec2_valid),
  .spec_ready(spec2_ready),
  .spec_kind (spec2_kind),
  .eq_valid  (eq2_valid)
);

bind fde_top fde_chan_eq_idle #(.PARTITION("u_chan3")) u_idle_check3 (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .spec_valid(spec3_valid),
  .spec_ready(spec3_ready),
  .spec_kind (spec3_kind),
  .eq_valid  (eq3_valid)
);

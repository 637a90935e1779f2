// Front-end report crossing. Reports are captured on fe_clk and written into an
// eight-entry FIFO whose Gray pointers cross through two-flop synchronizers,
// and the clk side turns each entry into a frame event for its channel. Either raw
// reset clears the write side at once. On the clk side rst_n clears the read side at
// once, while fe_rst_n reaches it through a synchronizer and clears it on a clk edge,
// because the frame-event registers drive partition inputs that keep running through
// a front-end reset. frm_resync pulses once as the read side leaves reset, ahead of
// any event, so the partitions drop their frame numbering.
module fde_fe_rpt
  import fde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     fe_clk,
  input  logic                     fe_rst_n,
  input  logic                     test_mode,

  input  logic                     fe_rpt_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]              fe_rpt_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic [CHANNELS-1:0]      frm_valid,
  output logic [CHANNELS-1:0]      frm_drop,
  output logic [CHANNELS-1:0][3:0] frm_number,
  output logic                     frm_resync
);

  typedef struct packed {
    logic [1:0] channel;
    logic       drop;
    logic [3:0] number;
  } entry_t;

  function automatic logic [3:0] gray(input logic [3:0] value);
    gray = value ^ (value >> 1);
  endfunction

  // Resets of both sides
  logic both_rst_n;
  logic write_rst_n;
  logic read_rst_n;
  logic fe_held_n;
  logic fe_active;

  assign both_rst_n = rst_n & fe_rst_n;

  fde_rst_sync u_write_reset (
    .clk       (fe_clk),
    .rst_n     (both_rst_n),
    .test_mode (test_mode),
    .sync_rst_n(write_rst_n)
  );

  fde_rst_sync u_read_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sync_rst_n(read_rst_n)
  );

  // Front-end reset on the clk side
  // fe_held_n falls at once and so catches a pulse of any width, and the synchronizer
  // behind it turns the fall into a clk-edge event. The read side is then cleared
  // synchronously, and the frame-event registers never change between clk edges.
  fde_rst_sync u_fe_reset_hold (
    .clk       (clk),
    .rst_n     (fe_rst_n),
    .test_mode (test_mode),
    .sync_rst_n(fe_held_n)
  );

  fde_sync #(.WIDTH(1)) u_fe_reset_sync (
    .clk     (clk),
    .rst_n   (read_rst_n),
    .async_in(fe_held_n),
    .sync_out(fe_active)
  );

  // Report capture
  logic       capture_valid_q;
  logic [1:0] capture_channel_q;
  logic [1:0] capture_event_q;
  logic [3:0] capture_number_q;

  always_ff @(posedge fe_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      capture_valid_q <= 1'b0;
      capture_channel_q <= '0;
      capture_event_q <= '0;
      capture_number_q <= '0;
    end else begin
      capture_valid_q <= fe_rpt_valid;
      capture_channel_q <= fe_rpt_data[15:14];
      capture_event_q <= fe_rpt_data[13:12];
      capture_number_q <= fe_rpt_data[3:0];
    end
  end

  // FIFO
  entry_t     entry_q [8];
  logic [3:0] write_count_q;
  logic [3:0] write_gray_q;
  logic [3:0] read_count_q;
  logic [3:0] read_gray_q;
  logic [3:0] read_gray_fe;
  logic [3:0] write_gray_clk;
  logic       full;
  logic       write;
  logic       read;
  entry_t     head;

  // Write side; events 2 and 3 are dropped here and take no entry
  fde_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk     (fe_clk),
    .rst_n   (write_rst_n),
    .async_in(read_gray_q),
    .sync_out(read_gray_fe)
  );

  assign full = write_gray_q == {~read_gray_fe[3:2], read_gray_fe[1:0]};
  assign write = capture_valid_q & ~capture_event_q[1] & ~full;

  always_ff @(posedge fe_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count_q <= '0;
      write_gray_q <= '0;
    end else if (write) begin
      write_count_q <= write_count_q + 1'b1;
      write_gray_q <= gray(write_count_q + 1'b1);
    end
  end

  always_ff @(posedge fe_clk) begin
    if (write) begin
      entry_q[write_count_q[2:0]] <= {capture_channel_q, (capture_event_q == EVENT_LOCK_LOST), capture_number_q};
    end
  end

  // Read side
  fde_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk     (clk),
    .rst_n   (read_rst_n),
    .async_in(write_gray_q),
    .sync_out(write_gray_clk)
  );

  // The write pointer falls to zero at once when fe_rst_n asserts, and its
  // synchronizer can show a mixed value for a cycle. One more stage keeps that value
  // from reaching the compare before fe_active has fallen.
  logic [3:0] write_gray_late_q;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_late_q <= '0;
    end else if (!fe_active) begin
      write_gray_late_q <= '0;
    end else begin
      write_gray_late_q <= write_gray_clk;
    end
  end

  assign read = fe_active & (read_gray_q != write_gray_late_q);
  assign head = entry_q[read_count_q[2:0]];

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count_q <= '0;
      read_gray_q <= '0;
    end else if (!fe_active) begin
      read_count_q <= '0;
      read_gray_q <= '0;
    end else if (read) begin
      read_count_q <= read_count_q + 1'b1;
      read_gray_q <= gray(read_count_q + 1'b1);
    end
  end

  // Frame events, one register set per channel
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      frm_valid <= '0;
      frm_drop <= '0;
      frm_number <= '0;
    end else if (!fe_active) begin
      frm_valid <= '0;
      frm_drop <= '0;
      frm_number <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        frm_valid[c] <= read & (head.channel == 2'(c));
        if (read & (head.channel == 2'(c))) begin
          frm_drop[c] <= head.drop;
          frm_number[c] <= head.number;
        end
      end
    end
  end

  // Numbering resync after either reset
  logic read_started_q;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_started_q <= 1'b0;
      frm_resync <= 1'b0;
    end else if (!fe_active) begin
      read_started_q <= 1'b0;
      frm_resync <= 1'b0;
    end else begin
      read_started_q <= 1'b1;
      frm_resync <= ~read_started_q;
    end
  end

endmodule

// Ping-pong response banks with their swap state and read captures.
// The estimator writes the free bank through the response register, and the equalizer reads two
// words of a bank per bin. The link decodes the first bin of a B block a cycle after accepting it,
// and the swap is decided in that cycle. By then the writes that reached the pins before the bin
// are in the swap state, and the write held in the register, which reached the pins together with
// the bin, already goes to the bank that is free after the swap.
module fde_chan_resp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             rsp_valid,
  input  logic [8:0]       rsp_addr,
  input  logic [63:0]      rsp_data,
  input  logic             rsp_last,
  input  logic             rsp_bad,

  input  logic             block_start,
  input  logic             pilot_bad,
  output logic             swap_bank,
  output logic             resp_err,

  input  logic             read_request,
  input  logic             read_bank,
  input  logic             read_second,
  input  logic [8:0]       read_addr,
  output logic [1:0][63:0] word_i,
  output logic [1:0][63:0] word_j
);

  // Response register, loaded every cycle so the pins see no logic
  logic        write_valid;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic        write_last;
  logic        write_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= rsp_addr;
    write_data <= rsp_data;
    write_last <= rsp_last;
    write_bad <= rsp_bad;
  end

  // Swap state

  logic active;
  logic free_complete;
  logic free_bad;
  logic completed;
  logic newest_bad;
  logic completing;
  logic swap_ok;
  logic swap;
  logic estimate_bad;

  // A bad write stands for a whole estimate made without a valid pilot table
  assign estimate_bad = pilot_bad || write_bad;
  assign completing = write_valid && write_last;
  assign swap_ok = free_complete && !free_bad;
  assign swap = block_start && swap_ok;
  assign swap_bank = active ^ swap;
  assign resp_err = !completed || newest_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      free_complete <= 1'b0;
      free_bad <= 1'b0;
      completed <= 1'b0;
      newest_bad <= 1'b0;
    end else begin
      active <= swap_bank;
      if (write_valid) begin
        free_complete <= write_last;
        free_bad <= estimate_bad;
      end else if (swap) begin
        free_complete <= 1'b0;
      end
      if (completing) begin
        completed <= 1'b1;
        newest_bad <= estimate_bad;
      end
    end
  end

  // Read requests

  logic [1:0] read_enable;
  logic [8:0] read_addr_q;
  logic       read_second_q;
  logic [1:0] capture_i;
  logic [1:0] capture_j;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_second_q <= 1'b0;
      capture_i <= '0;
      capture_j <= '0;
    end else begin
      read_enable[0] <= read_request && !read_bank;
      read_enable[1] <= read_request && read_bank;
      read_second_q <= read_second;
      capture_i <= read_enable & {2{!read_second_q}};
      capture_j <= read_enable & {2{read_second_q}};
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= read_addr;
  end

  // Banks. A read and a write never meet on one bank, because a read can only reach the free bank
  // for a bin accepted before a swap, and the next estimate cannot start writing that soon.
  logic [1:0]       write_here;
  logic [1:0][63:0] rdata;

  assign write_here[0] = write_valid && !write_bad && swap_bank;
  assign write_here[1] = write_valid && !write_bad && !swap_bank;

  fde_sram_512x64 u_bank0 (
    .clk   (clk),
    .enable(read_enable[0] || write_here[0]),
    .write (!read_enable[0]),
    .addr  (read_enable[0] ? read_addr_q : write_addr),
    .wdata (write_data),
    .rdata (rdata[0])
  );

  fde_sram_512x64 u_bank1 (
    .clk   (clk),
    .enable(read_enable[1] || write_here[1]),
    .write (!read_enable[1]),
    .addr  (read_enable[1] ? read_addr_q : write_addr),
    .wdata (write_data),
    .rdata (rdata[1])
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_capture
    logic        capture_i_clk;
    logic        capture_j_clk;
    logic [63:0] captured_i;
    logic [63:0] captured_j;

    fde_clock_gate u_gate_capture_i (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (capture_i[bank]),
      .scan_en  (scan_en),
      .gated_clk(capture_i_clk)
    );

    fde_clock_gate u_gate_capture_j (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (capture_j[bank]),
      .scan_en  (scan_en),
      .gated_clk(capture_j_clk)
    );

    always_ff @(posedge capture_i_clk) begin
      captured_i <= rdata[bank];
    end

    always_ff @(posedge capture_j_clk) begin
      captured_j <= rdata[bank];
    end

    assign word_i[bank] = captured_i;
    assign word_j[bank] = captured_j;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(read_enable[bank] && write_here[bank]));
      end
    end
  end

endmodule

// Store of the first block: an A bin writes word j and a B bin reads word i
module fde_chan_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic [8:0]  addr_q;
  logic        capture;
  logic [31:0] macro_rdata;
  logic        capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      capture <= 1'b0;
    end else begin
      enable_q <= request;
      write_q <= write;
      capture <= enable_q && !write_q;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
  end

  // Write data comes straight from the equalizer's entry register, which holds for the whole period
  fde_sram_512x32 u_store (
    .clk   (clk),
    .enable(enable_q),
    .write (write_q),
    .addr  (addr_q),
    .wdata (wdata),
    .rdata (macro_rdata)
  );

  fde_clock_gate u_gate_capture (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (capture),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_rdata;
  end

endmodule

// Integrated clock gate; scan_en forces the clock on during shift
module fde_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate stays open while the reset is asserted, so that every register behind it
  // takes its reset at a clock edge even in a simulation whose reset never fell.
  logic open;

  assign open = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK (clk),
    .GATE(open),
    .SCE (scan_en),
    .GCLK(gated_clk)
  );

endmodule

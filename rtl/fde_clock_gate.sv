// Integrated clock gate; scan_en forces the clock on during shift
//
// RESET_IN_ENABLE: the caller's enable already holds the reset term (open while rst_n is
// low), so that it reaches the cell's GATE pin without another gate behind it.
module fde_clock_gate #(
  parameter bit RESET_IN_ENABLE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate stays open while the reset is asserted, so that every register behind it
  // takes its reset at a clock edge even in a simulation whose reset never fell.
  logic open;

  if (RESET_IN_ENABLE) begin : g_open_given
    assign open = enable;
  end else begin : g_open_reset
    assign open = enable | ~rst_n;
  end

  sg13g2_slgcp_1 u_cell (
    .CLK (clk),
    .GATE(open),
    .SCE (scan_en),
    .GCLK(gated_clk)
  );

endmodule

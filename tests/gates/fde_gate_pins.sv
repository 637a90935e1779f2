// Clock gate and SRAM macro pins for the clock-gate checks

package fde_gate_pins;

  // Sampled at every rising clock edge, for the cycle that the edge closes
  bit gate_open [string];
  bit macro_read [string];

  // Path without its last levels
  function automatic string parent(string path, int levels);
    int cut;
    cut = path.len();
    for (int level = 0; level < levels; level++) begin
      cut--;
      while (cut > 0 && path[cut] != ".") begin
        cut--;
      end
    end
    return path.substr(0, cut - 1);
  endfunction

  // A gate that no probe has seen fails its check
  function automatic bit opened(string gate);
    if (!gate_open.exists(gate)) begin
      $error("no clock gate cell at %s", gate);
      return 1'b0;
    end
    return gate_open[gate];
  endfunction

  function automatic bit read(string macro);
    if (!macro_read.exists(macro)) begin
      $error("no SRAM macro at %s", macro);
      return 1'b0;
    end
    return macro_read[macro];
  endfunction

endpackage

// GATE of a gate cell, keyed by its wrapper's path (u_out.u_gate_port, not u_out.u_gate_port.u_cell)
module fde_gate_cell_probe (
  input logic CLK,
  input logic GATE
);

  string gate;

  initial gate = fde_gate_pins::parent($sformatf("%m"), 2);

  always @(posedge CLK) begin
    fde_gate_pins::gate_open[gate] = GATE;
  end

endmodule

// Read of a macro, keyed by the macro's path
module fde_gate_macro_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  string macro;

  initial macro = fde_gate_pins::parent($sformatf("%m"), 1);

  always @(posedge A_CLK) begin
    fde_gate_pins::macro_read[macro] = A_MEN && A_REN && !A_WEN;
  end

endmodule

// A mutant run simulates a flat netlist in which only the kit's cells and macros keep their
// instance names, so the probes bind to those and publish their pins by path.
bind sg13g2_slgcp_1 fde_gate_cell_probe u_gate_probe (
  .CLK (CLK),
  .GATE(GATE)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist fde_gate_macro_probe u_gate_probe (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_REN(A_REN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist fde_gate_macro_probe u_gate_probe (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_REN(A_REN)
);

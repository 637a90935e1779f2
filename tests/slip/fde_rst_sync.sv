// Simulation copy of the reset synchronizer whose release at random comes one edge late
module fde_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  int unsigned slip_percent = 50;

  initial begin
    void'($value$plusargs("slip_percent=%d", slip_percent));
  end

  logic stage1;
  logic stage2;
  logic late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      late <= 1'b0;
    end else begin
      if (!stage1 && !late && $urandom_range(99, 0) < slip_percent) begin
        late <= 1'b1;
      end else begin
        stage1 <= 1'b1;
      end
      stage2 <= stage1;
    end
  end

  assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule

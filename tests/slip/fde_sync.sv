// Simulation copy of the level synchronizer whose first stage at random settles one edge late
module fde_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  int unsigned slip_percent = 50;

  initial begin
    void'($value$plusargs("slip_percent=%d", slip_percent));
  end

  logic [WIDTH-1:0] stage1;
  logic             late;

  // A metastable first stage may settle to the old value, so we hold the whole word back one
  // edge, never two in a row. Holding single bits back could show a pointer value that the
  // source never had, which a Gray-coded crossing does not produce.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      sync_out <= '0;
      late <= 1'b0;
    end else begin
      if (async_in != stage1 && !late && $urandom_range(99, 0) < slip_percent) begin
        late <= 1'b1;
      end else begin
        stage1 <= async_in;
        late <= 1'b0;
      end
      sync_out <= stage1;
    end
  end

endmodule

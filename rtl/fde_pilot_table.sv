// Pilot-table SRAM, written by the decoder and read by the estimator
module fde_pilot_table
  import fde_pkg::*;
(
  input  logic                clk,

  input  logic                write,
  input  logic [BIN_BITS-1:0] write_addr,
  input  logic [31:0]         write_data,

  input  logic                read,
  input  logic [BIN_BITS-1:0] read_addr,
  output logic [31:0]         read_data
);

  fde_sram_512x32 u_sram (
    .clk   (clk),
    .enable(write | read),
    .write (write),
    .addr  (write ? write_addr : read_addr),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule

// Hornpipe-FDE top level: four channel partitions around the shared estimator
module fde_top
  import fde_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       fe_clk,
  input  logic                       fe_rst_n,

  input  logic                       spec0_valid,
  output logic                       spec0_ready,
  input  logic [31:0]                spec0_data,
  input  logic [1:0]                 spec0_kind,
  input  logic                       spec0_last,
  output logic                       eq0_valid,
  input  logic                       eq0_ready,
  output logic [31:0]                eq0_data,
  output logic [BIN_BITS-1:0]        eq0_bin,
  output logic                       eq0_sel,
  output logic                       eq0_last,
  output logic                       eq0_err,

  input  logic                       spec1_valid,
  output logic                       spec1_ready,
  input  logic [31:0]                spec1_data,
  input  logic [1:0]                 spec1_kind,
  input  logic                       spec1_last,
  output logic                       eq1_valid,
  input  logic                       eq1_ready,
  output logic [31:0]                eq1_data,
  output logic [BIN_BITS-1:0]        eq1_bin,
  output logic                       eq1_sel,
  output logic                       eq1_last,
  output logic                       eq1_err,

  input  logic                       spec2_valid,
  output logic                       spec2_ready,
  input  logic [31:0]                spec2_data,
  input  logic [1:0]                 spec2_kind,
  input  logic                       spec2_last,
  output logic                       eq2_valid,
  input  logic                       eq2_ready,
  output logic [31:0]                eq2_data,
  output logic [BIN_BITS-1:0]        eq2_bin,
  output logic                       eq2_sel,
  output logic                       eq2_last,
  output logic                       eq2_err,

  input  logic                       spec3_valid,
  output logic                       spec3_ready,
  input  logic [31:0]                spec3_data,
  input  logic [1:0]                 spec3_kind,
  input  logic                       spec3_last,
  output logic                       eq3_valid,
  input  logic                       eq3_ready,
  output logic [31:0]                eq3_data,
  output logic [BIN_BITS-1:0]        eq3_bin,
  output logic                       eq3_sel,
  output logic                       eq3_last,
  output logic                       eq3_err,

  input  logic                       fe_rpt_valid,
  input  logic [15:0]                fe_rpt_data,

  input  logic                       scan_en,
  input  logic                       test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  logic core_rst_n;

  logic [CHANNELS-1:0]       fwd_valid;
  logic [CHANNELS-1:0]       fwd_ready;
  logic [CHANNELS-1:0][31:0] fwd_data;
  logic [CHANNELS-1:0][1:0]  fwd_kind;
  logic [CHANNELS-1:0]       fwd_last;

  logic [CHANNELS-1:0]       rsp_valid;
  logic [CHANNELS-1:0]       rsp_last;
  logic [CHANNELS-1:0]       rsp_bad;
  logic [BIN_BITS-1:0]       rsp_addr;
  logic [63:0]               rsp_data;

  logic [CHANNELS-1:0][15:0] cfg_noise;
  logic [CHANNELS-1:0]       cfg_enable;
  logic [CHANNELS-1:0]       cfg_ack;

  logic [CHANNELS-1:0]       frm_valid;
  logic [CHANNELS-1:0]       frm_drop;
  logic [CHANNELS-1:0][3:0]  frm_number;
  logic                      frm_resync;

  logic                      pilot_valid;
  logic [1:0]                pilot_channel;
  logic [31:0]               pilot_data;
  logic                      pilot_last;
  logic                      est_busy;

  logic                      config_valid;
  logic                      config_ready;
  logic [1:0]                config_channel;
  logic [31:0]               config_data;
  logic [1:0]                config_kind;
  logic                      config_last;

  logic                      table_request;
  logic                      table_valid;
  logic                      table_busy;
  logic                      table_write;
  logic [BIN_BITS-1:0]       table_write_addr;
  logic [31:0]               table_write_data;
  logic                      table_read;
  logic [BIN_BITS-1:0]       table_read_addr;
  logic [31:0]               table_read_data;

  // Core reset; each partition synchronizes the raw rst_n itself
  fde_rst_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sync_rst_n(core_rst_n)
  );

  // Channel partitions
  fde_chan u_chan0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0]),
    .spec_valid(spec0_valid),
    .spec_ready(spec0_ready),
    .spec_data (spec0_data),
    .spec_kind (spec0_kind),
    .spec_last (spec0_last),
    .eq_valid  (eq0_valid),
    .eq_ready  (eq0_ready),
    .eq_data   (eq0_data),
    .eq_bin    (eq0_bin),
    .eq_sel    (eq0_sel),
    .eq_last   (eq0_last),
    .eq_err    (eq0_err),
    .fwd_valid (fwd_valid[0]),
    .fwd_ready (fwd_ready[0]),
    .fwd_data  (fwd_data[0]),
    .fwd_kind  (fwd_kind[0]),
    .fwd_last  (fwd_last[0]),
    .rsp_valid (rsp_valid[0]),
    .rsp_addr  (rsp_addr),
    .rsp_data  (rsp_data),
    .rsp_last  (rsp_last[0]),
    .rsp_bad   (rsp_bad[0]),
    .cfg_noise (cfg_noise[0]),
    .cfg_enable(cfg_enable[0]),
    .cfg_ack   (cfg_ack[0]),
    .frm_valid (frm_valid[0]),
    .frm_drop  (frm_drop[0]),
    .frm_number(frm_number[0]),
    .frm_resync(frm_resync)
  );

  fde_chan u_chan1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2]),
    .spec_valid(spec1_valid),
    .spec_ready(spec1_ready),
    .spec_data (spec1_data),
    .spec_kind (spec1_kind),
    .spec_last (spec1_last),
    .eq_valid  (eq1_valid),
    .eq_ready  (eq1_ready),
    .eq_data   (eq1_data),
    .eq_bin    (eq1_bin),
    .eq_sel    (eq1_sel),
    .eq_last   (eq1_last),
    .eq_err    (eq1_err),
    .fwd_valid (fwd_valid[1]),
    .fwd_ready (fwd_ready[1]),
    .fwd_data  (fwd_data[1]),
    .fwd_kind  (fwd_kind[1]),
    .fwd_last  (fwd_last[1]),
    .rsp_valid (rsp_valid[1]),
    .rsp_addr  (rsp_addr),
    .rsp_data  (rsp_data),
    .rsp_last  (rsp_last[1]),
    .rsp_bad   (rsp_bad[1]),
    .cfg_noise (cfg_noise[1]),
    .cfg_enable(cfg_enable[1]),
    .cfg_ack   (cfg_ack[1]),
    .frm_valid (frm_valid[1]),
    .frm_drop  (frm_drop[1]),
    .frm_number(frm_number[1]),
    .frm_resync(frm_resync)
  );

  fde_chan u_chan2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4]),
    .spec_valid(spec2_valid),
    .spec_ready(spec2_ready),
    .spec_data (spec2_data),
    .spec_kind (spec2_kind),
    .spec_last (spec2_last),
    .eq_valid  (eq2_valid),
    .eq_ready  (eq2_ready),
    .eq_data   (eq2_data),
    .eq_bin    (eq2_bin),
    .eq_sel    (eq2_sel),
    .eq_last   (eq2_last),
    .eq_err    (eq2_err),
    .fwd_valid (fwd_valid[2]),
    .fwd_ready (fwd_ready[2]),
    .fwd_data  (fwd_data[2]),
    .fwd_kind  (fwd_kind[2]),
    .fwd_last  (fwd_last[2]),
    .rsp_valid (rsp_valid[2]),
    .rsp_addr  (rsp_addr),
    .rsp_data  (rsp_data),
    .rsp_last  (rsp_last[2]),
    .rsp_bad   (rsp_bad[2]),
    .cfg_noise (cfg_noise[2]),
    .cfg_enable(cfg_enable[2]),
    .cfg_ack   (cfg_ack[2]),
    .frm_valid (frm_valid[2]),
    .frm_drop  (frm_drop[2]),
    .frm_number(frm_number[2]),
    .frm_resync(frm_resync)
  );

  fde_chan u_chan3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6]),
    .spec_valid(spec3_valid),
    .spec_ready(spec3_ready),
    .spec_data (spec3_data),
    .spec_kind (spec3_kind),
    .spec_last (spec3_last),
    .eq_valid  (eq3_valid),
    .eq_ready  (eq3_ready),
    .eq_data   (eq3_data),
    .eq_bin    (eq3_bin),
    .eq_sel    (eq3_sel),
    .eq_last   (eq3_last),
    .eq_err    (eq3_err),
    .fwd_valid (fwd_valid[3]),
    .fwd_ready (fwd_ready[3]),
    .fwd_data  (fwd_data[3]),
    .fwd_kind  (fwd_kind[3]),
    .fwd_last  (fwd_last[3]),
    .rsp_valid (rsp_valid[3]),
    .rsp_addr  (rsp_addr),
    .rsp_data  (rsp_data),
    .rsp_last  (rsp_last[3]),
    .rsp_bad   (rsp_bad[3]),
    .cfg_noise (cfg_noise[3]),
    .cfg_enable(cfg_enable[3]),
    .cfg_ack   (cfg_ack[3]),
    .frm_valid (frm_valid[3]),
    .frm_drop  (frm_drop[3]),
    .frm_number(frm_number[3]),
    .frm_resync(frm_resync)
  );

  // Scan chains 8 to 10 are stitched after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1:CHANNELS*CHAN_SCAN_CHAINS] = '0;

  // Forward ports and arbitration
  fde_fwd_arb u_fwd_arb (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fwd_valid     (fwd_valid),
    .fwd_ready     (fwd_ready),
    .fwd_data      (fwd_data),
    .fwd_kind      (fwd_kind),
    .fwd_last      (fwd_last),
    .est_busy      (est_busy),
    .table_request (table_request),
    .table_busy    (table_busy),
    .pilot_valid   (pilot_valid),
    .pilot_channel (pilot_channel),
    .pilot_data    (pilot_data),
    .pilot_last    (pilot_last),
    .config_valid  (config_valid),
    .config_ready  (config_ready),
    .config_channel(config_channel),
    .config_data   (config_data),
    .config_kind   (config_kind),
    .config_last   (config_last)
  );

  // Estimator and pilot table
  fde_est u_est (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pilot_valid  (pilot_valid),
    .pilot_channel(pilot_channel),
    .pilot_data   (pilot_data),
    .pilot_last   (pilot_last),
    .table_valid  (table_valid),
    .busy         (est_busy),
    .table_read   (table_read),
    .table_addr   (table_read_addr),
    .table_data   (table_read_data),
    .rsp_valid    (rsp_valid),
    .rsp_last     (rsp_last),
    .rsp_bad      (rsp_bad),
    .rsp_addr     (rsp_addr),
    .rsp_data     (rsp_data)
  );

  fde_pilot_table u_pilot_table (
    .clk       (clk),
    .write     (table_write),
    .write_addr(table_write_addr),
    .write_data(table_write_data),
    .read      (table_read),
    .read_addr (table_read_addr),
    .read_data (table_read_data)
  );

  // Configuration
  fde_cfg_dec u_cfg_dec (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .config_valid  (config_valid),
    .config_ready  (config_ready),
    .config_channel(config_channel),
    .config_data   (config_data),
    .config_kind   (config_kind),
    .config_last   (config_last),
    .est_busy      (est_busy),
    .table_request (table_request),
    .table_valid   (table_valid),
    .table_busy    (table_busy),
    .table_write   (table_write),
    .table_addr    (table_write_addr),
    .table_data    (table_write_data),
    .cfg_noise     (cfg_noise),
    .cfg_enable    (cfg_enable),
    .cfg_ack       (cfg_ack)
  );

  // Front-end reports
  fde_fe_rpt u_fe_rpt (
    .clk         (clk),
    .rst_n       (rst_n),
    .fe_clk      (fe_clk),
    .fe_rst_n    (fe_rst_n),
    .test_mode   (test_mode),
    .fe_rpt_valid(fe_rpt_valid),
    .fe_rpt_data (fe_rpt_data),
    .frm_valid   (frm_valid),
    .frm_drop    (frm_drop),
    .frm_number  (frm_number),
    .frm_resync  (frm_resync)
  );

endmodule

// Channel partition: link, first-block store, response banks, equalizer and output buffer
module fde_chan
  import fde_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAN_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAN_SCAN_CHAINS-1:0] scan_out,

  input  logic                        spec_valid,
  output logic                        spec_ready,
  input  logic [31:0]                 spec_data,
  input  logic [1:0]                  spec_kind,
  input  logic                        spec_last,

  output logic                        eq_valid,
  input  logic                        eq_ready,
  output logic [31:0]                 eq_data,
  output logic [BIN_BITS-1:0]         eq_bin,
  output logic                        eq_sel,
  output logic                        eq_last,
  output logic                        eq_err,

  output logic                        fwd_valid,
  input  logic                        fwd_ready,
  output logic [31:0]                 fwd_data,
  output logic [1:0]                  fwd_kind,
  output logic                        fwd_last,

  input  logic                        rsp_valid,
  input  logic [BIN_BITS-1:0]         rsp_addr,
  input  logic [63:0]                 rsp_data,
  input  logic                        rsp_last,
  input  logic                        rsp_bad,

  input  logic [15:0]                 cfg_noise,
  input  logic                        cfg_enable,
  input  logic                        cfg_ack,

  input  logic                        frm_valid,
  input  logic                        frm_drop,
  input  logic [3:0]                  frm_number,
  input  logic                        frm_resync
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  logic reset_n;

  fde_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sync_rst_n(reset_n)
  );

  // Link

  logic             block_start;
  logic             swap_bank;
  logic             resp_err;
  logic             pilot_bad;
  logic             bin_valid;
  logic             bin_equalize;
  logic             bin_store;
  logic [8:0]       bin_index;
  logic [31:0]      bin_data;
  logic             bin_err;
  logic             bin_end;
  logic             bin_bank;
  logic [15:0]      bin_noise;
  logic             bin_take;

  fde_chan_link u_link (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .spec_valid  (spec_valid),
    .spec_ready  (spec_ready),
    .spec_data   (spec_data),
    .spec_kind   (spec_kind),
    .spec_last   (spec_last),
    .fwd_valid   (fwd_valid),
    .fwd_ready   (fwd_ready),
    .fwd_data    (fwd_data),
    .fwd_kind    (fwd_kind),
    .fwd_last    (fwd_last),
    .cfg_noise   (cfg_noise),
    .cfg_enable  (cfg_enable),
    .cfg_ack     (cfg_ack),
    .frm_valid   (frm_valid),
    .frm_drop    (frm_drop),
    .frm_number  (frm_number),
    .frm_resync  (frm_resync),
    .block_start (block_start),
    .swap_bank   (swap_bank),
    .resp_err    (resp_err),
    .pilot_bad   (pilot_bad),
    .bin_valid   (bin_valid),
    .bin_equalize(bin_equalize),
    .bin_store   (bin_store),
    .bin_index   (bin_index),
    .bin_data    (bin_data),
    .bin_err     (bin_err),
    .bin_end     (bin_end),
    .bin_bank    (bin_bank),
    .bin_noise   (bin_noise),
    .bin_take    (bin_take)
  );

  // Store and banks

  logic             store_request;
  logic             store_write;
  logic [8:0]       store_addr;
  logic [31:0]      store_wdata;
  logic [31:0]      store_rdata;
  logic             bank_request;
  logic             bank_select;
  logic             bank_second;
  logic [8:0]       bank_addr;
  logic [1:0][63:0] bank_word_i;
  logic [1:0][63:0] bank_word_j;

  fde_chan_store u_store_blk (
    .clk    (clk),
    .rst_n  (reset_n),
    .scan_en(scan_en),
    .request(store_request),
    .write  (store_write),
    .addr   (store_addr),
    .wdata  (store_wdata),
    .rdata  (store_rdata)
  );

  fde_chan_resp u_resp (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .rsp_valid   (rsp_valid),
    .rsp_addr    (rsp_addr),
    .rsp_data    (rsp_data),
    .rsp_last    (rsp_last),
    .rsp_bad     (rsp_bad),
    .block_start (block_start),
    .pilot_bad   (pilot_bad),
    .swap_bank   (swap_bank),
    .resp_err    (resp_err),
    .read_request(bank_request),
    .read_bank   (bank_select),
    .read_second (bank_second),
    .read_addr   (bank_addr),
    .word_i      (bank_word_i),
    .word_j      (bank_word_j)
  );

  // Equalizer and output buffer

  logic        out_room;
  logic        out_reserve;
  logic        out_push;
  logic [31:0] out_data;
  logic [8:0]  out_bin;
  logic        out_sel;
  logic        out_last;
  logic        out_err;

  fde_chan_eq u_eq (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .bin_valid    (bin_valid),
    .bin_equalize (bin_equalize),
    .bin_store    (bin_store),
    .bin_index      (bin_index),
    .bin_data     (bin_data),
    .bin_err      (bin_err),
    .bin_end      (bin_end),
    .bin_bank     (bin_bank),
    .bin_noise    (bin_noise),
    .bin_take     (bin_take),
    .store_request(store_request),
    .store_write  (store_write),
    .store_addr   (store_addr),
    .store_wdata  (store_wdata),
    .store_rdata  (store_rdata),
    .bank_request (bank_request),
    .bank_select  (bank_select),
    .bank_second  (bank_second),
    .bank_addr    (bank_addr),
    .bank_word_i  (bank_word_i),
    .bank_word_j  (bank_word_j),
    .out_room     (out_room),
    .out_reserve  (out_reserve),
    .out_push     (out_push),
    .out_data     (out_data),
    .out_bin      (out_bin),
    .out_sel      (out_sel),
    .out_last     (out_last),
    .out_err      (out_err)
  );

  fde_chan_out u_out (
    .clk      (clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .reserve  (out_reserve),
    .room     (out_room),
    .push     (out_push),
    .push_data(out_data),
    .push_bin (out_bin),
    .push_sel (out_sel),
    .push_last(out_last),
    .push_err (out_err),
    .eq_valid (eq_valid),
    .eq_ready (eq_ready),
    .eq_data  (eq_data),
    .eq_bin   (eq_bin),
    .eq_sel   (eq_sel),
    .eq_last  (eq_last),
    .eq_err   (eq_err)
  );

endmodule

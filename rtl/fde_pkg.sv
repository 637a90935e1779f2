// Shared widths, codes and the bin pacing of the channel datapath
package fde_pkg;

  // Cycles between accepted data bins; one multiplier slot per cycle
  localparam int CYCLES_PER_BIN = 6;

  localparam int BINS = 512;
  localparam int BIN_BITS = 9;
  localparam int CHANNELS = 4;

  // Link item kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_PILOT = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Forward-port kind that closes a configuration packet cut short on the link
  localparam logic [1:0] FWD_KIND_ABORT = 2'd3;

  // Configuration opcodes, header bits [31:24]
  localparam logic [7:0] OP_TABLE = 8'h01;
  localparam logic [7:0] OP_NOISE = 8'h02;
  localparam logic [7:0] OP_ENABLE = 8'h03;

  // Front-end report events, report bits [13:12]
  localparam logic [1:0] EVENT_FRAME_START = 2'd0;
  localparam logic [1:0] EVENT_LOCK_LOST = 2'd1;

  // Scan chains
  localparam int CHAN_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = CHANNELS * CHAN_SCAN_CHAINS + 3;

endpackage

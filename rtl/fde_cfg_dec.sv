// Configuration decoder. Packets come whole from the forward arbiter through an
// input register. Noise loading and enable change when the packet's final word
// is taken, and a table load writes its 512 payload words into the pilot table,
// which stays invalid from the header until the 512th word. Each packet is
// acknowledged to its channel in the cycle after its end, when its effect is in
// place.
module fde_cfg_dec
  import fde_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      config_valid,
  output logic                      config_ready,
  input  logic [1:0]                config_channel,
  input  logic [31:0]               config_data,
  input  logic [1:0]                config_kind,
  input  logic                      config_last,

  input  logic                      est_busy,
  output logic                      table_request,
  output logic                      table_valid,
  output logic                      table_busy,

  output logic                      table_write,
  output logic [BIN_BITS-1:0]       table_addr,
  output logic [31:0]               table_data,

  output logic [CHANNELS-1:0][15:0] cfg_noise,
  output logic [CHANNELS-1:0]       cfg_enable,
  output logic [CHANNELS-1:0]       cfg_ack
);

  // Input register
  logic        item_valid_q;
  logic [1:0]  item_channel_q;
  logic [31:0] item_data_q;
  logic [1:0]  item_kind_q;
  logic        item_last_q;
  logic        take;

  assign config_ready = ~item_valid_q | take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid_q <= 1'b0;
    end else if (config_ready) begin
      item_valid_q <= config_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (config_ready) begin
      item_channel_q <= config_channel;
      item_data_q <= config_data;
      item_kind_q <= config_kind;
      item_last_q <= config_last;
    end
  end

  // Item decode
  logic                in_packet_q;
  logic [7:0]          opcode_q;
  logic [15:0]         noise_q;
  logic                enable_q;
  logic [BIN_BITS-1:0] word_count_q;
  logic                end_q;
  logic [1:0]          end_channel_q;
  logic                abort;
  logic                header;
  logic                table_header;
  logic                packet_end;
  logic                table_word;
  logic                apply;
  logic [7:0]          opcode;
  logic [15:0]         noise;
  logic                enable;

  assign abort = item_kind_q == FWD_KIND_ABORT;
  assign header = ~in_packet_q & ~abort;
  assign table_header = header & (item_data_q[31:24] == OP_TABLE);
  assign packet_end = item_last_q | abort;
  assign table_word = take & in_packet_q & ~abort & table_busy;
  assign apply = take & item_last_q & ~abort;
  assign opcode = header ? item_data_q[31:24] : opcode_q;
  assign noise = header ? item_data_q[15:0] : noise_q;
  assign enable = header ? item_data_q[0] : enable_q;

  // A table-load header waits for a running estimate and holds back new pilots meanwhile
  assign table_request = item_valid_q & table_header;
  assign take = item_valid_q & ~(table_header & est_busy);

  // Packet state and the pilot table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      opcode_q <= '0;
      noise_q <= '0;
      enable_q <= 1'b0;
      word_count_q <= '0;
      table_valid <= 1'b0;
      table_busy <= 1'b0;
      table_write <= 1'b0;
    end else begin
      if (take) begin
        in_packet_q <= ~packet_end;
        if (packet_end) begin
          table_busy <= 1'b0;
        end
        if (header) begin
          opcode_q <= item_data_q[31:24];
          noise_q <= item_data_q[15:0];
          enable_q <= item_data_q[0];
        end
        if (table_header) begin
          table_valid <= 1'b0;
          table_busy <= ~item_last_q;
          word_count_q <= '0;
        end
        if (table_word) begin
          word_count_q <= word_count_q + 1'b1;
          if (word_count_q == '1) begin
            table_valid <= 1'b1;
            table_busy <= 1'b0;
          end
        end
      end
      table_write <= table_word;
    end
  end

  always_ff @(posedge clk) begin
    if (table_word) begin
      table_addr <= word_count_q;
      table_data <= item_data_q;
    end
  end

  // Channel registers; a noise loading of 0 is stored as 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_noise[c] <= 16'd1;
      end
      cfg_enable <= '1;
      cfg_ack <= '0;
      end_q <= 1'b0;
      end_channel_q <= '0;
    end else begin
      if (apply & (opcode == OP_NOISE)) begin
        cfg_noise[item_channel_q] <= (noise == 16'd0) ? 16'd1 : noise;
      end
      if (apply & (opcode == OP_ENABLE)) begin
        cfg_enable[item_channel_q] <= enable;
      end
      end_q <= take & packet_end;
      end_channel_q <= item_channel_q;
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_ack[c] <= end_q & (end_channel_q == 2'(c));
      end
    end
  end

endmodule

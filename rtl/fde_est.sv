// Channel estimator. Every pilot bin is multiplied by its pilot-table entry,
// and the antenna 1 (even bins) and antenna 2 (odd bins) responses are
// interpolated to all 512 bins with cyclic wrap. Word k needs Q(k+1), so words
// 1 to 510 leave as bins 2 to 511 come in, and words 511 and 0 follow from the
// held Q(0) and Q(1). One pilot runs at a time. A pilot that starts while the
// table is invalid is taken with no table reads, and in place of its 512 words
// the channel gets one write to word 0 with data 0 and rsp_last and rsp_bad set.
module fde_est
  import fde_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      pilot_valid,
  input  logic [1:0]                pilot_channel,
  input  logic [31:0]               pilot_data,
  input  logic                      pilot_last,
  input  logic                      table_valid,
  output logic                      busy,

  output logic                      table_read,
  output logic [BIN_BITS-1:0]       table_addr,
  input  logic [31:0]               table_data,

  output logic [CHANNELS-1:0]       rsp_valid,
  output logic [CHANNELS-1:0]       rsp_last,
  output logic [CHANNELS-1:0]       rsp_bad,
  output logic [BIN_BITS-1:0]       rsp_addr,
  output logic [63:0]               rsp_data
);

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // avg() of both parts, rounding half up
  function automatic logic [31:0] average(input logic [31:0] left, input logic [31:0] right);
    logic [16:0] real_sum;
    logic [16:0] imag_sum;
    real_sum = {left[31], left[31:16]} + {right[31], right[31:16]} + 17'd1;
    imag_sum = {left[15], left[15:0]} + {right[15], right[15:0]} + 17'd1;
    average = {16'(real_sum >> 1), 16'(imag_sum >> 1)};
  endfunction

  logic                start;
  logic                table_used;
  logic                table_used_q;
  logic [1:0]          channel_q;
  logic [BIN_BITS-1:0] bin_q;
  logic                write_511_q;
  logic                write_0_q;

  assign start = pilot_valid & ~busy;
  assign table_used = busy ? table_used_q : table_valid;

  // Pilot control and table read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      table_used_q <= 1'b0;
      channel_q <= '0;
      bin_q <= '0;
      table_read <= 1'b0;
      table_addr <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        table_used_q <= table_valid;
        channel_q <= pilot_channel;
      end else if (write_0_q) begin
        busy <= 1'b0;
      end
      if (pilot_valid) begin
        bin_q <= pilot_last ? '0 : bin_q + 1'b1;
        table_addr <= bin_q;
      end
      table_read <= pilot_valid & table_used;
    end
  end

  // Datapath clock runs from the first bin until word 0 is out
  logic datapath_clk;

  fde_clock_gate u_datapath_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (pilot_valid | busy),
    .scan_en  (scan_en),
    .gated_clk(datapath_clk)
  );

  // Stage valids
  logic [5:1] valid_q;
  logic [5:1] last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_q <= '0;
    end else begin
      valid_q <= {valid_q[4:1], pilot_valid};
      last_q <= {last_q[4:1], pilot_valid & pilot_last};
    end
  end

  // Bin delay while the table entry is read, then Q(k)
  logic [3:1][31:0]   sample_q;
  logic [31:0]        entry_q;
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic signed [15:0] entry_real;
  logic signed [15:0] entry_imag;
  logic signed [31:0] product_rr_q;
  logic signed [31:0] product_ii_q;
  logic signed [31:0] product_ri_q;
  logic signed [31:0] product_ir_q;
  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;
  logic signed [18:0] real_rounded;
  logic signed [18:0] imag_rounded;
  logic [31:0]        estimate_q;

  assign sample_real = sample_q[3][31:16];
  assign sample_imag = sample_q[3][15:0];
  assign entry_real = entry_q[31:16];
  assign entry_imag = entry_q[15:0];
  assign real_sum = 33'(product_rr_q) - 33'(product_ii_q) + 33'sd8192;
  assign imag_sum = 33'(product_ri_q) + 33'(product_ir_q) + 33'sd8192;
  assign real_rounded = 19'(real_sum >>> 14);
  assign imag_rounded = 19'(imag_sum >>> 14);

  always_ff @(posedge datapath_clk) begin
    sample_q <= {sample_q[2:1], pilot_data};
    entry_q <= table_data;
    product_rr_q <= sample_real * entry_real;
    product_ii_q <= sample_imag * entry_imag;
    product_ri_q <= sample_real * entry_imag;
    product_ir_q <= sample_imag * entry_real;
    estimate_q <= {saturate(real_rounded), saturate(imag_rounded)};
  end

  // History for the interpolation
  logic [BIN_BITS-1:0] index_q;
  logic [31:0]         previous_q;
  logic [31:0]         before_q;
  logic [31:0]         first_q;
  logic [31:0]         second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
      write_511_q <= 1'b0;
      write_0_q <= 1'b0;
    end else begin
      if (valid_q[5]) begin
        index_q <= last_q[5] ? '0 : index_q + 1'b1;
      end
      write_511_q <= valid_q[5] & last_q[5];
      write_0_q <= write_511_q;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (valid_q[5]) begin
      before_q <= previous_q;
      previous_q <= estimate_q;
      if (index_q == 9'd0) begin
        first_q <= estimate_q;
      end
      if (index_q == 9'd1) begin
        second_q <= estimate_q;
      end
    end
  end

  // Word selection, the center bin and its two neighbors
  logic [31:0]         center;
  logic [31:0]         left;
  logic [31:0]         right;
  logic [31:0]         mean;
  logic [BIN_BITS-1:0] word_addr;
  logic                word_odd;
  logic                word_write;

  always_comb begin
    center = previous_q;
    left = before_q;
    right = estimate_q;
    word_addr = index_q - 1'b1;
    word_odd = ~index_q[0];
    word_write = valid_q[5] & (index_q[BIN_BITS-1:1] != '0);
    if (write_511_q) begin
      right = first_q;
      word_addr = '1;
      word_odd = 1'b1;
      word_write = 1'b1;
    end
    if (write_0_q) begin
      center = first_q;
      left = previous_q;
      right = second_q;
      word_addr = '0;
      word_odd = 1'b0;
      word_write = 1'b1;
    end
  end

  assign mean = average(left, right);

  // Response bus; without a valid table only the word 0 write goes out, as the bad write
  logic response_write;
  logic response_clk;

  assign response_write = word_write & (table_used_q | write_0_q);

  fde_clock_gate u_response_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (response_write),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_addr <= '0;
      rsp_data <= '0;
    end else begin
      rsp_addr <= word_addr;
      if (!table_used_q) begin
        rsp_data <= '0;
      end else begin
        rsp_data <= word_odd ? {mean, center} : {center, mean};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      rsp_last <= '0;
      rsp_bad <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        rsp_valid[c] <= response_write & (channel_q == 2'(c));
        rsp_last[c] <= write_0_q & (channel_q == 2'(c));
        rsp_bad[c] <= write_0_q & ~table_used_q & (channel_q == 2'(c));
      end
    end
  end

endmodule

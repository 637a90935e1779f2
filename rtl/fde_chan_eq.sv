// MMSE equalizer of one channel partition.
// A data bin enters at the last slot of every bin period, and each register below loads at a fixed
// slot, so every step works on its own bin while its products share a multiplier pool selected by the
// one-hot slot counter. Times in the comments count cycles after the entry edge. The chain stops only
// at slot 0, while the output buffer cannot take the two items that the coming period will push.
module fde_chan_eq
  import fde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             bin_valid,
  input  logic             bin_equalize,
  input  logic             bin_store,
  input  logic [8:0]       bin_index,
  input  logic [31:0]      bin_data,
  input  logic             bin_err,
  input  logic             bin_end,
  input  logic             bin_bank,
  input  logic [15:0]      bin_noise,
  output logic             bin_take,

  output logic             store_request,
  output logic             store_write,
  output logic [8:0]       store_addr,
  output logic [31:0]      store_wdata,
  input  logic [31:0]      store_rdata,

  output logic             bank_request,
  output logic             bank_select,
  output logic             bank_second,
  output logic [8:0]       bank_addr,
  input  logic [1:0][63:0] bank_word_i,
  input  logic [1:0][63:0] bank_word_j,

  input  logic             out_room,
  output logic             out_reserve,
  output logic             out_push,
  output logic [31:0]      out_data,
  output logic [8:0]       out_bin,
  output logic             out_sel,
  output logic             out_last,
  output logic             out_err
);

  localparam int C = CYCLES_PER_BIN;
  localparam int GRAM_TERMS = 40;
  localparam int GRAM_MULTS = (GRAM_TERMS + C - 1) / C;
  localparam int ADJUGATE_TERMS = 15;
  localparam int ADJUGATE_MULTS = (ADJUGATE_TERMS + C - 1) / C;

  // Copies of the slot counter: one per multiplier, then the Gram sums, the U sums, the
  // reciprocal and scale steps, and the copies' own wait
  localparam int COPY_GRAM = 0;
  localparam int COPY_ADJUGATE = GRAM_MULTS;
  localparam int COPY_GRAM_SUM = GRAM_MULTS + ADJUGATE_MULTS;
  localparam int COPY_U_SUM = COPY_GRAM_SUM + 1;
  localparam int COPY_RECIPROCAL = COPY_U_SUM + 1;
  localparam int COPY_WAIT = COPY_RECIPROCAL + 1;
  localparam int COPIES = COPY_WAIT + 1;

  // Tag stage n is loaded at t = 3 + nC and holds the bin from t = 4 + nC to 3 + (n + 1)C
  localparam int TAG_X1 = (C + 14) / C;
  localparam int TAG_X2 = (C + 16) / C;
  localparam int TAG_DUE = (C + 18) / C - 1;
  localparam int TAGS = TAG_X2 + 1;

  // A register lives one period, so at short periods V and N are copied once before their last use
  localparam bit COPY_V = C + 16 > 3 * C + 5;
  localparam bit COPY_N = C + 12 > 2 * C + 6;
  localparam int T_VCOPY = (2 * C + 6 > 16) ? 2 * C + 6 : 16;

  // Gram operands
  localparam int AR = 0;
  localparam int AI = 1;
  localparam int BR = 2;
  localparam int BI = 3;
  localparam int CR = 4;
  localparam int CI = 5;
  localparam int ER = 6;
  localparam int EI = 7;
  localparam int Y1R = 8;
  localparam int Y1I = 9;
  localparam int YBR = 10;
  localparam int YBI = 11;

  function automatic int pick(int q, int first, int second, int third, int fourth);
    case (q)
      0: return first;
      1: return second;
      2: return third;
      default: return fourth;
    endcase
  endfunction

  // Gram terms, four per sum: x operand, y operand and subtraction.
  // y2 = conj(R_B(j)) enters as R_B(j) itself, with the signs of its imaginary terms turned over.
  function automatic int gram_x(int term);
    case (term / 4)
      0: return pick(term % 4, AR, AI, ER, EI);
      1: return pick(term % 4, BR, BI, CR, CI);
      2: return pick(term % 4, AR, AI, CR, CI);
      3: return pick(term % 4, AR, AI, CR, CI);
      4: return pick(term % 4, AR, AI, BR, BI);
      5: return pick(term % 4, AI, AR, BI, BR);
      6: return pick(term % 4, AR, AI, ER, EI);
      7: return pick(term % 4, AR, AI, ER, EI);
      8: return pick(term % 4, BR, BI, CR, CI);
      default: return pick(term % 4, BR, BI, CR, CI);
    endcase
  endfunction

  function automatic int gram_y(int term);
    case (term / 4)
      0: return pick(term % 4, AR, AI, ER, EI);
      1: return pick(term % 4, BR, BI, CR, CI);
      2: return pick(term % 4, BR, BI, ER, EI);
      3: return pick(term % 4, BI, BR, EI, ER);
      4: return pick(term % 4, CR, CI, ER, EI);
      5: return pick(term % 4, CR, CI, ER, EI);
      6: return pick(term % 4, Y1R, Y1I, YBR, YBI);
      7: return pick(term % 4, Y1I, Y1R, YBI, YBR);
      8: return pick(term % 4, Y1R, Y1I, YBR, YBI);
      default: return pick(term % 4, Y1I, Y1R, YBI, YBR);
    endcase
  endfunction

  function automatic bit gram_negative(int term);
    case (term / 4)
      2: return pick(term % 4, 1, 1, 0, 0) == 1;
      3: return pick(term % 4, 1, 0, 0, 1) == 1;
      5: return pick(term % 4, 0, 1, 0, 1) == 1;
      7: return pick(term % 4, 0, 1, 1, 0) == 1;
      8: return pick(term % 4, 1, 1, 0, 0) == 1;
      9: return pick(term % 4, 1, 0, 1, 0) == 1;
      default: return 1'b0;
    endcase
  endfunction

  // Adjugate operands
  localparam int X_DETR = 0;
  localparam int X_DETI = 1;
  localparam int X_NOISE = 2;
  localparam int X_G22 = 3;
  localparam int X_G12R = 4;
  localparam int X_G12I = 5;
  localparam int X_G11 = 6;
  localparam int Y_DETR = 0;
  localparam int Y_DETI = 1;
  localparam int Y_T = 2;
  localparam int Y_Z1R = 3;
  localparam int Y_Z1I = 4;
  localparam int Y_Z2R = 5;
  localparam int Y_Z2I = 6;

  // D terms run on multipliers 0 to 2 in the first phase, and the U terms, three per part
  // (U1r, U1i, U2r, U2i), fill the remaining places of the pool in order.
  function automatic int d_x(int term);
    return pick(term, X_DETR, X_DETI, X_NOISE, X_NOISE);
  endfunction

  function automatic int d_y(int term);
    return pick(term, Y_DETR, Y_DETI, Y_T, Y_T);
  endfunction

  function automatic int u_x(int term);
    case (term / 3)
      0: return pick(term % 3, X_G22, X_G12R, X_G12I, X_G12I);
      1: return pick(term % 3, X_G22, X_G12R, X_G12I, X_G12I);
      default: return pick(term % 3, X_G12R, X_G12I, X_G11, X_G11);
    endcase
  endfunction

  function automatic int u_y(int term);
    case (term / 3)
      0: return pick(term % 3, Y_Z1R, Y_Z2R, Y_Z2I, Y_Z2I);
      1: return pick(term % 3, Y_Z1I, Y_Z2I, Y_Z2R, Y_Z2R);
      2: return pick(term % 3, Y_Z1R, Y_Z1I, Y_Z2R, Y_Z2R);
      default: return pick(term % 3, Y_Z1I, Y_Z1R, Y_Z2I, Y_Z2I);
    endcase
  endfunction

  function automatic bit u_negative(int term);
    case (term / 3)
      0: return term % 3 == 1;
      1: return term % 3 != 0;
      2: return term % 3 != 2;
      default: return term % 3 == 0;
    endcase
  endfunction

  // Place (multiplier times C plus phase) of U term u
  function automatic int u_place(int u);
    int count;
    count = 0;
    for (int place = 0; place < ADJUGATE_MULTS * C; place++) begin
      if (place / C >= 3 || place % C != 0) begin
        if (count == u) begin
          return place;
        end
        count++;
      end
    end
    return -1;
  endfunction

  // U term at a place, or -1
  function automatic int u_at(int place);
    for (int u = 0; u < 12; u++) begin
      if (u_place(u) == place) begin
        return u;
      end
    end
    return -1;
  endfunction

  // Earliest phase among the terms of a sum, where accumulation starts
  function automatic int gram_first(int sum);
    int first;
    first = C;
    for (int q = 0; q < 4; q++) begin
      if ((4 * sum + q) % C < first) begin
        first = (4 * sum + q) % C;
      end
    end
    return first;
  endfunction

  function automatic int u_first(int part);
    int first;
    first = C;
    for (int q = 0; q < 3; q++) begin
      if (u_place(3 * part + q) % C < first) begin
        first = u_place(3 * part + q) % C;
      end
    end
    return first;
  endfunction

  // Slot counter and stall

  logic [C-1:0]    slot;
  logic            run;
  logic [TAGS-1:0] tag_valid;
  logic            busy;

  assign run = !slot[0] || out_room || !tag_valid[TAG_DUE];
  assign out_reserve = slot[0] && out_room && tag_valid[TAG_DUE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= C'(1);
    end else if (run) begin
      slot <= {slot[C-2:0], slot[C-1]};
    end
  end

  // Slot copies
  // One counter driving every operand select needed a 2 ns buffer tree ahead of the multipliers,
  // so the datapath steps count with copies of their own. They carry keep, because synthesis
  // would otherwise merge them back into one register.
  // The copies wait at the entry slot while no B bin is in flight and none is offered, so that
  // the pools' operand selects hold through pilots and A blocks. A B bin enters only at the
  // counter's slot C - 1, where the waiting copies stand, so both leave it together.
  logic [C-1:0] slot_copy [COPIES];
  logic [C-1:0] reciprocal_slot;
  logic         copy_wait;
  logic         copy_clk;

  assign copy_wait = slot_copy[COPY_WAIT][C-1] && !busy && !(slot[C-1] && bin_valid && bin_equalize);

  fde_clock_gate u_gate_slot (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (run && !copy_wait),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_slot_copy
    (* keep *) logic [C-1:0] ring;

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        ring <= C'(1);
      end else begin
        ring <= {ring[C-2:0], ring[C-1]};
      end
    end

    assign slot_copy[copy] = ring;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (ring == slot || (ring == C'(1) << (C - 1) && !busy));
      end
    end
  end

  assign reciprocal_slot = slot_copy[COPY_RECIPROCAL];

  // Entry

  logic        entry_equalize;
  logic        entry_store;
  logic [8:0]  entry_index;
  logic [31:0] entry_data;
  logic        entry_err;
  logic        entry_end;
  logic        entry_bank;
  logic [15:0] entry_noise;
  logic        entry_clk;

  assign bin_take = slot[C-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_equalize <= 1'b0;
      entry_store <= 1'b0;
    end else if (slot[C-1]) begin
      entry_equalize <= bin_valid && bin_equalize;
      entry_store <= bin_valid && bin_store;
    end
  end

  fde_clock_gate u_gate_entry (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (slot[C-1] && bin_valid),
    .scan_en  (scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_index <= bin_index;
    entry_data <= bin_data;
    entry_err <= bin_err;
    entry_end <= bin_end;
    entry_bank <= bin_bank;
    entry_noise <= bin_noise;
  end

  // Read step: store word i, bank words i and j

  logic [8:0] pair_index;

  assign pair_index = 9'(-entry_index);

  assign store_request = run && slot[0] && (entry_equalize || entry_store);
  assign store_write = entry_store;
  assign store_addr = entry_store ? entry_index : pair_index;
  assign store_wdata = entry_data;

  always_comb begin
    if (slot[C-1]) begin
      bank_request = bin_valid && bin_equalize;
      bank_select = bin_bank;
      bank_second = 1'b0;
      bank_addr = 9'(-bin_index);
    end else begin
      bank_request = run && slot[0] && entry_equalize;
      bank_select = entry_bank;
      bank_second = 1'b1;
      bank_addr = entry_index;
    end
  end

  // Gram operands, loaded at t = 2 and used from t = 3 to C + 2

  logic [63:0] word_i;
  logic [63:0] word_j;
  logic [31:0] word_b;
  logic        operand_clk;

  fde_clock_gate u_gate_operand (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (run && slot[2 % C] && entry_equalize),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    word_i <= bank_word_i[entry_bank];
    word_b <= entry_data;
  end

  // Word j is read too late to be registered again, so its bank mux sits ahead of the multipliers.
  // Each 16-bit part gets its own copy of the bank select, kept apart from the others in synthesis.
  for (genvar part = 0; part < 4; part++) begin : g_word_j
    logic bank;

    (* keep *)
    always_ff @(posedge operand_clk) begin
      bank <= entry_bank;
    end

    // Written as a two-way select: Icarus cannot elaborate a variable index into a packed
    // two-dimensional port followed by a part-select (the four-state simulation).
    assign word_j[16 * part +: 16] = bank ? bank_word_j[1][16 * part +: 16] : bank_word_j[0][16 * part +: 16];
  end

  // Tags, shifted once a period at t = 3 + nC

  logic [TAGS-1:0]       tag_err;
  logic [TAGS-1:0]       tag_end;
  logic [TAGS-1:0][8:0]  tag_index;
  logic [1:0][15:0]      tag_noise;
  logic                  tag_clk;

  fde_clock_gate u_gate_tag (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (run && slot[3 % C]),
    .scan_en  (scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAGS-2:0], entry_equalize};
    end
  end

  always_ff @(posedge tag_clk) begin
    tag_err <= {tag_err[TAGS-2:0], entry_err};
    tag_end <= {tag_end[TAGS-2:0], entry_end};
    tag_index <= {tag_index[TAGS-2:0], entry_index};
    tag_noise <= {tag_noise[0], entry_noise};
  end

  assign busy = entry_equalize || (|tag_valid);

  // Gram step: 40 products from t = 3 to C + 2, sums rounded into the results at t = C + 3

  logic signed [15:0] gram_x_value [8];
  logic signed [15:0] gram_y_value [12];
  logic [C-1:0]       gram_arrive;
  logic               gram_clk;

  assign gram_x_value[AR] = word_i[63:48];
  assign gram_x_value[AI] = word_i[47:32];
  assign gram_x_value[BR] = word_i[31:16];
  assign gram_x_value[BI] = word_i[15:0];
  assign gram_x_value[CR] = word_j[63:48];
  assign gram_x_value[CI] = word_j[47:32];
  assign gram_x_value[ER] = word_j[31:16];
  assign gram_x_value[EI] = word_j[15:0];

  for (genvar operand = 0; operand < 8; operand++) begin : g_gram_y_h
    assign gram_y_value[operand] = gram_x_value[operand];
  end

  assign gram_y_value[Y1R] = store_rdata[31:16];
  assign gram_y_value[Y1I] = store_rdata[15:0];
  assign gram_y_value[YBR] = word_b[31:16];
  assign gram_y_value[YBI] = word_b[15:0];

  for (genvar phase = 0; phase < C; phase++) begin : g_gram_phase
    assign gram_arrive[phase] = slot_copy[COPY_GRAM_SUM][(4 + phase) % C];
  end

  fde_clock_gate u_gate_gram (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (run && (entry_equalize || tag_valid[0])),
    .scan_en  (scan_en),
    .gated_clk(gram_clk)
  );

  logic signed [31:0] gram_product [GRAM_MULTS];

  // Operand choices are fixed when the design is built, so only the slot selects
  for (genvar mult = 0; mult < GRAM_MULTS; mult++) begin : g_gram_mult
    logic [C-1:0]       select;
    logic signed [15:0] x_term [C];
    logic signed [15:0] y_term [C];
    logic signed [15:0] x;
    logic signed [15:0] y;

    for (genvar phase = 0; phase < C; phase++) begin : g_term
      assign select[phase] = slot_copy[COPY_GRAM + mult][(3 + phase) % C];

      if (mult * C + phase < GRAM_TERMS) begin : g_used
        assign x_term[phase] = gram_x_value[gram_x(mult * C + phase)];
        assign y_term[phase] = gram_y_value[gram_y(mult * C + phase)];
      end else begin : g_idle
        assign x_term[phase] = '0;
        assign y_term[phase] = '0;
      end
    end

    always_comb begin
      x = '0;
      y = '0;
      for (int phase = 0; phase < C; phase++) begin
        if (select[phase]) begin
          x = x_term[phase];
          y = y_term[phase];
        end
      end
    end

    always_ff @(posedge gram_clk) begin
      gram_product[mult] <= x * y;
    end
  end

  // rnd(., 15) comes from starting each sum at 2^14 and dropping 15 bits.
  // At most one term of a sum arrives in a cycle, so each sum has one adder whose
  // operand is the arriving product, inverted with a carry in for a subtraction.
  logic signed [33:0] gram_sum [10];
  logic signed [33:0] gram_sum_next [10];

  for (genvar sum = 0; sum < 10; sum++) begin : g_gram_sum
    logic [3:0]         term_now;
    logic [3:0]         term_first;
    logic [3:0]         term_negative;
    logic signed [33:0] term_product [4];
    logic signed [33:0] operand;
    logic signed [33:0] base;
    logic               negative;

    for (genvar q = 0; q < 4; q++) begin : g_term
      localparam int TERM = 4 * sum + q;

      assign term_now[q] = gram_arrive[TERM % C];
      assign term_first[q] = (TERM % C == gram_first(sum));
      assign term_negative[q] = gram_negative(TERM);
      assign term_product[q] = 34'(gram_product[TERM / C]);
    end

    always_comb begin
      operand = '0;
      negative = 1'b0;
      base = gram_sum[sum];
      for (int q = 0; q < 4; q++) begin
        if (term_now[q]) begin
          operand = term_negative[q] ? ~term_product[q] : term_product[q];
          negative = term_negative[q];
          if (term_first[q]) begin
            base = 34'sd16384;
          end
        end
      end
    end

    assign gram_sum_next[sum] = (|term_now) ? base + operand + 34'(negative) : gram_sum[sum];

    always_ff @(posedge gram_clk) begin
      gram_sum[sum] <= gram_sum_next[sum];
    end
  end

  logic signed [18:0] a11;
  logic signed [18:0] a22;
  logic [17:0]        g11;
  logic [17:0]        g22;
  logic [18:0]        t_sum;
  logic signed [18:0] g12_re;
  logic signed [18:0] g12_im;
  logic signed [18:0] det_re;
  logic signed [18:0] det_im;
  logic signed [18:0] z1_re;
  logic signed [18:0] z1_im;
  logic signed [18:0] z2_re;
  logic signed [18:0] z2_im;
  logic               gram_out_clk;

  assign a11 = gram_sum_next[0][33:15];
  assign a22 = gram_sum_next[1][33:15];

  fde_clock_gate u_gate_gram_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (run && slot[3 % C] && tag_valid[0]),
    .scan_en  (scan_en),
    .gated_clk(gram_out_clk)
  );

  always_ff @(posedge gram_out_clk) begin
    g11 <= 18'(a11) + 18'(tag_noise[0]);
    g22 <= 18'(a22) + 18'(tag_noise[0]);
    t_sum <= 19'(a11) + 19'(a22) + 19'(tag_noise[0]);
    g12_re <= gram_sum_next[2][33:15];
    g12_im <= gram_sum_next[3][33:15];
    det_re <= gram_sum_next[4][33:15];
    det_im <= gram_sum_next[5][33:15];
    z1_re <= gram_sum_next[6][33:15];
    z1_im <= gram_sum_next[7][33:15];
    z2_re <= gram_sum_next[8][33:15];
    z2_im <= gram_sum_next[9][33:15];
  end

  // Adjugate step: products from t = C + 4 to 2C + 3, D at C + 5, U at 2C + 4.
  // D = DETr^2 + DETi^2 + S (A11 + A22 + S) is the specification's D with one product fewer.

  logic signed [18:0] adjugate_x_value [7];
  logic signed [19:0] adjugate_y_value [7];
  logic [C-1:0]       adjugate_arrive;
  logic               adjugate_clk;

  assign adjugate_x_value[X_DETR] = det_re;
  assign adjugate_x_value[X_DETI] = det_im;
  assign adjugate_x_value[X_NOISE] = 19'(tag_noise[1]);
  assign adjugate_x_value[X_G22] = 19'(g22);
  assign adjugate_x_value[X_G12R] = g12_re;
  assign adjugate_x_value[X_G12I] = g12_im;
  assign adjugate_x_value[X_G11] = 19'(g11);
  assign adjugate_y_value[Y_DETR] = 20'(det_re);
  assign adjugate_y_value[Y_DETI] = 20'(det_im);
  assign adjugate_y_value[Y_T] = 20'(t_sum);
  assign adjugate_y_value[Y_Z1R] = 20'(z1_re);
  assign adjugate_y_value[Y_Z1I] = 20'(z1_im);
  assign adjugate_y_value[Y_Z2R] = 20'(z2_re);
  assign adjugate_y_value[Y_Z2I] = 20'(z2_im);

  for (genvar phase = 0; phase < C; phase++) begin : g_adjugate_phase
    assign adjugate_arrive[phase] = slot_copy[COPY_U_SUM][(5 + phase) % C];
  end

  fde_clock_gate u_gate_adjugate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (run && busy),
    .scan_en  (scan_en),
    .gated_clk(adjugate_clk)
  );

  logic signed [38:0] adjugate_product [ADJUGATE_MULTS];

  for (genvar mult = 0; mult < ADJUGATE_MULTS; mult++) begin : g_adjugate_mult
    logic [C-1:0]       select;
    logic signed [18:0] x_term [C];
    logic signed [19:0] y_term [C];
    logic signed [18:0] x;
    logic signed [19:0] y;

    for (genvar phase = 0; phase < C; phase++) begin : g_term
      localparam int U = u_at(mult * C + phase);

      assign select[phase] = slot_copy[COPY_ADJUGATE + mult][(4 + phase) % C];

      if (mult < 3 && phase == 0) begin : g_d
        assign x_term[phase] = adjugate_x_value[d_x(mult)];
        assign y_term[phase] = adjugate_y_value[d_y(mult)];
      end else if (U >= 0) begin : g_u
        assign x_term[phase] = adjugate_x_value[u_x(U)];
        assign y_term[phase] = adjugate_y_value[u_y(U)];
      end else begin : g_idle
        assign x_term[phase] = '0;
        assign y_term[phase] = '0;
      end
    end

    always_comb begin
      x = '0;
      y = '0;
      for (int phase = 0; phase < C; phase++) begin
        if (select[phase]) begin
          x = x_term[phase];
          y = y_term[phase];
        end
      end
    end

    always_ff @(posedge adjugate_clk) begin
      adjugate_product[mult] <= x * y;
    end
  end

  logic signed [38:0] u_sum [4];
  logic signed [38:0] u_sum_next [4];

  for (genvar part = 0; part < 4; part++) begin : g_u_sum
    logic [2:0]         term_now;
    logic [2:0]         term_first;
    logic [2:0]         term_negative;
    logic signed [38:0] term_product [3];
    logic signed [38:0] operand;
    logic signed [38:0] base;
    logic               negative;

    for (genvar q = 0; q < 3; q++) begin : g_term
      localparam int PLACE = u_place(3 * part + q);

      assign term_now[q] = adjugate_arrive[PLACE % C];
      assign term_first[q] = (PLACE % C == u_first(part));
      assign term_negative[q] = u_negative(3 * part + q);
      assign term_product[q] = adjugate_product[PLACE / C];
    end

    always_comb begin
      operand = '0;
      negative = 1'b0;
      base = u_sum[part];
      for (int q = 0; q < 3; q++) begin
        if (term_now[q]) begin
          operand = term_negative[q] ? ~term_product[q] : term_product[q];
          negative = term_negative[q];
          if (term_first[q]) begin
            base = '0;
          end
        end
      end
    end

    assign u_sum_next[part] = (|term_now) ? base + operand + 39'(negative) : u_sum[part];

    always_ff @(posedge adjugate_clk) begin
      u_sum[part] <= u_sum_next[part];
    end
  end

  logic signed [38:0] u_value [4];
  logic               adjugate_out_clk;

  fde_clock_gate u_gate_adjugate_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (run && slot[4 % C] && tag_valid[2]),
    .scan_en  (scan_en),
    .gated_clk(adjugate_out_clk)
  );

  always_ff @(posedge adjugate_out_clk) begin
    for (int part = 0; part < 4; part++) begin
      u_value[part] <= u_sum_next[part];
    end
  end

  // Reciprocal: D at C + 5, leading one and N at C + 6, seed at C + 7,
  // Newton 1 from C + 8 to C + 11, Newton 2 from C + 12 to C + 15

  logic [36:0] d_value;
  logic [63:0] d_shift [7];
  logic [5:0]  d_zeros;
  logic [5:0]  lead_zeros;
  logic [17:0] mantissa;
  logic [5:0]  lead_one;
  logic [17:0] mantissa_copy;
  logic [17:0] r0;
  logic [17:0] r1;
  logic [17:0] r2;
  logic [17:0] e1;
  logic [17:0] e2;
  logic [35:0] newton1_product;
  logic [35:0] newton2_product;
  logic [17:0] seed_rom [64];
  logic        reciprocal_clk;

  for (genvar t = 0; t < 64; t++) begin : g_seed
    assign seed_rom[t] = 18'(((1 << 25) + 129 + 2 * t) / (2 * (129 + 2 * t)));
  end

  // Normalize in six halving stages with D placed at the top of 64 bits
  assign d_shift[0] = {d_value, 27'd0};

  for (genvar stage = 0; stage < 6; stage++) begin : g_normalize
    localparam int WIDTH = 32 >> stage;

    assign d_zeros[5 - stage] = (d_shift[stage][63 -: WIDTH] == '0);
    assign d_shift[stage + 1] = d_zeros[5 - stage] ? (d_shift[stage] << WIDTH) : d_shift[stage];
  end

  fde_clock_gate u_gate_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (run && busy),
    .scan_en  (scan_en),
    .gated_clk(reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk) begin
    if (reciprocal_slot[(C + 5) % C]) begin
      d_value <= 37'(adjugate_product[0]) + 37'(adjugate_product[1]) + 37'(adjugate_product[2]);
    end
    if (reciprocal_slot[(C + 6) % C]) begin
      lead_zeros <= d_zeros;
      mantissa <= d_shift[6][63:46];
    end
    if (reciprocal_slot[(C + 7) % C]) begin
      r0 <= seed_rom[mantissa[16:11]];
    end
    if (reciprocal_slot[(C + 8) % C]) begin
      lead_one <= 6'd36 - lead_zeros;
    end
    if (reciprocal_slot[(C + 9) % C]) begin
      e1 <= 18'((19'd1 << 17) - 19'((newton1_product + 36'd131072) >> 18));
    end
    if (reciprocal_slot[(C + 11) % C]) begin
      r1 <= 18'((newton1_product + 36'd32768) >> 16);
    end
    if (reciprocal_slot[(C + 13) % C]) begin
      e2 <= 18'((19'd1 << 17) - 19'((newton2_product + 36'd131072) >> 18));
    end
    if (reciprocal_slot[(C + 15) % C]) begin
      r2 <= 18'((newton2_product + 36'd32768) >> 16);
    end
  end

  if (COPY_N) begin : g_copy_n
    always_ff @(posedge reciprocal_clk) begin
      if (reciprocal_slot[(C + 8) % C]) begin
        mantissa_copy <= mantissa;
      end
    end
  end else begin : g_keep_n
    assign mantissa_copy = mantissa;
  end

  always_ff @(posedge reciprocal_clk) begin
    newton1_product <= 36'(reciprocal_slot[(C + 8) % C] ? mantissa : e1) * 36'(r0);
    newton2_product <= 36'(reciprocal_slot[(C + 12) % C] ? mantissa_copy : e2) * 36'(r1);
  end

  // Scale: V from t = 2C + 5, products from C + 16, X1 pushed at C + 18, X2 at C + 20

  logic signed [38:0] u_selected;
  logic signed [52:0] u_shifted;
  logic signed [21:0] v_next;
  logic signed [21:0] v_value [4];
  logic signed [21:0] v_copy [4];
  logic signed [21:0] v_selected;
  logic signed [40:0] scale_product;
  logic signed [24:0] w_value;
  logic signed [24:0] w_negated;
  logic signed [15:0] x_sat;
  logic signed [15:0] x_sat_negated;
  logic signed [15:0] x1_re;
  logic signed [15:0] x2_re;
  logic               scale_clk;

  always_comb begin
    u_selected = '0;
    v_selected = '0;
    for (int part = 0; part < 4; part++) begin
      if (reciprocal_slot[(2 * C + 5 + part) % C]) begin
        u_selected = u_value[part];
      end
      if (reciprocal_slot[(C + 16 + part) % C]) begin
        v_selected = v_copy[part];
      end
    end
  end

  assign u_shifted = $signed({u_selected, 14'd0}) >>> lead_one;
  assign v_next = (u_shifted > 53'sd2097151) ? 22'sd2097151
                : (u_shifted < -53'sd2097152) ? -22'sd2097152
                : 22'(u_shifted);

  // Both equalized bins saturate symmetrically to [-32767, 32767], so that the
  // detector's conj(X) and -X of a saturated bin never wrap
  assign w_value = 25'((scale_product + 41'sd32768) >>> 16);
  assign w_negated = -w_value;
  assign x_sat = (w_value > 25'sd32767) ? 16'sd32767
               : (w_value < -25'sd32767) ? -16'sd32767
               : 16'(w_value);
  assign x_sat_negated = (w_negated > 25'sd32767) ? 16'sd32767
                       : (w_negated < -25'sd32767) ? -16'sd32767
                       : 16'(w_negated);

  fde_clock_gate u_gate_scale (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (run && busy),
    .scan_en  (scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    for (int part = 0; part < 4; part++) begin
      if (reciprocal_slot[(2 * C + 5 + part) % C]) begin
        v_value[part] <= v_next;
      end
    end
    if (reciprocal_slot[(C + 17) % C]) begin
      x1_re <= x_sat;
    end
    if (reciprocal_slot[(C + 19) % C]) begin
      x2_re <= x_sat;
    end
  end

  if (COPY_V) begin : g_copy_v
    always_ff @(posedge scale_clk) begin
      for (int part = 0; part < 4; part++) begin
        if (reciprocal_slot[(T_VCOPY + part) % C]) begin
          v_copy[part] <= v_value[part];
        end
      end
    end
  end else begin : g_keep_v
    for (genvar part = 0; part < 4; part++) begin : g_part
      assign v_copy[part] = v_value[part];
    end
  end

  always_ff @(posedge scale_clk) begin
    scale_product <= v_selected * $signed({1'b0, r2});
  end

  // Output items

  logic push_first;
  logic push_second;

  assign push_first = run && slot[(C + 18) % C] && tag_valid[TAG_X1];
  assign push_second = run && slot[(C + 20) % C] && tag_valid[TAG_X2];

  assign out_push = push_first || push_second;
  assign out_sel = push_second;
  assign out_data = push_second ? {x2_re, x_sat_negated} : {x1_re, x_sat};
  assign out_bin = push_second ? tag_index[TAG_X2] : 9'(-tag_index[TAG_X1]);
  assign out_last = push_second && tag_end[TAG_X2];
  assign out_err = push_second ? tag_err[TAG_X2] : tag_err[TAG_X1];

endmodule

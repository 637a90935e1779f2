// Spectrum link of one channel.
// Every item is labelled in the cycle it is accepted (data block and bin, length checks, error, frame,
// noise loading, enable and bank swap) and then waits in a two-entry buffer. From the head, pilots go
// to the forward port padded or cut to 512 bins, packets go there whole or closed by an abort item,
// data bins enter the equalizer once a period and reserved items are dropped. spec_ready is held low
// for C - 1 cycles after a data item, and from the end of a packet until its acknowledge.
module fde_chan_link
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spec_valid,
  output logic        spec_ready,
  input  logic [31:0] spec_data,
  input  logic [1:0]  spec_kind,
  input  logic        spec_last,

  output logic        fwd_valid,
  input  logic        fwd_ready,
  output logic [31:0] fwd_data,
  output logic [1:0]  fwd_kind,
  output logic        fwd_last,

  input  logic [15:0] cfg_noise,
  input  logic        cfg_enable,
  input  logic        cfg_ack,
  input  logic        frm_valid,
  input  logic        frm_drop,
  input  logic [3:0]  frm_number,

  output logic        block_start,
  input  logic        swap_bank,
  input  logic        resp_err,
  output logic        pilot_bad,

  output logic        bin_valid,
  output logic        bin_equalize,
  output logic        bin_store,
  output logic [8:0]  bin_index,
  output logic [31:0] bin_data,
  output logic        bin_err,
  output logic        bin_end,
  output logic        bin_bank,
  output logic [15:0] bin_noise,
  input  logic        bin_take
);

  localparam int C = CYCLES_PER_BIN;

  typedef struct packed {
    logic [1:0]  kind;
    logic        last;
    logic [31:0] data;
    logic        cut;
    logic        second;
    logic [8:0]  index;
    logic        err;
    logic        ends;
    logic        bank;
    logic [15:0] noise;
    logic        enable;
  } item_t;

  // Configuration acknowledge and frame events

  logic        ack;
  logic        event_valid;
  logic        event_drop;
  logic [3:0]  event_number;
  logic [15:0] dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      event_valid <= 1'b0;
      event_drop <= 1'b0;
      event_number <= '0;
    end else begin
      ack <= cfg_ack;
      event_valid <= frm_valid;
      event_drop <= frm_drop;
      event_number <= frm_number;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (event_valid) begin
      dropped[event_number] <= event_drop;
    end
  end

  // Acceptance

  logic       accept;
  logic       accept_data;
  logic       accept_pilot;
  logic       accept_config;
  logic       pop;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_ptr;
  logic       read_ptr;
  logic [2:0] gap;
  logic [2:0] gap_next;
  logic       wait_ack;
  logic       wait_ack_next;
  logic       packet_open;
  logic       cut;
  item_t      entry [2];
  item_t      incoming;

  assign accept = spec_valid && spec_ready;
  assign accept_data = accept && spec_kind == KIND_DATA;
  assign accept_pilot = accept && spec_kind == KIND_PILOT;
  assign accept_config = accept && spec_kind == KIND_CONFIG;
  assign cut = accept && packet_open && spec_kind != KIND_CONFIG;

  assign count_next = count + 2'(accept) - 2'(pop);
  assign gap_next = accept_data ? 3'(C - 1) : (gap == '0) ? '0 : gap - 3'd1;
  assign wait_ack_next = (wait_ack && !ack) || (accept_config && spec_last) || cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_ready <= 1'b0;
      count <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      gap <= '0;
      wait_ack <= 1'b0;
      packet_open <= 1'b0;
    end else begin
      spec_ready <= !wait_ack_next && count_next != 2'd2 && gap_next == '0;
      count <= count_next;
      gap <= gap_next;
      wait_ack <= wait_ack_next;
      if (accept) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
      if (accept_config) begin
        packet_open <= !spec_last;
      end else if (accept) begin
        packet_open <= 1'b0;
      end
    end
  end

  // Data block labels, bin position and errors at acceptance

  logic       second_block;
  logic [8:0] position;
  logic       a_malformed;
  logic       block_err;
  logic       block_first;
  logic       at_end;
  logic       end_bad;
  logic       frame_pilot_open;
  logic [8:0] frame_pilot_count;
  logic       frame_discard;
  logic [3:0] frame;

  assign block_first = second_block && position == 9'd0;
  assign block_start = accept_data && block_first;
  assign at_end = spec_last || position == 9'd511;
  assign end_bad = spec_last != (position == 9'd511);
  assign frame_pilot_open = frame_pilot_count != 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_block <= 1'b0;
      position <= '0;
      a_malformed <= 1'b0;
      block_err <= 1'b0;
    end else if (accept_data) begin
      position <= at_end ? 9'd0 : position + 9'd1;
      if (at_end) begin
        second_block <= !second_block;
      end
      if (at_end && !second_block) begin
        a_malformed <= end_bad;
      end
      if (block_first) begin
        block_err <= resp_err;
      end
    end else if (accept_pilot) begin
      second_block <= 1'b0;
      position <= '0;
    end
  end

  // Frames are counted by their pilots, so the first pilot after reset starts frame 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pilot_count <= '0;
      frame_discard <= 1'b0;
      frame <= 4'hf;
    end else if (accept_pilot) begin
      if (frame_discard) begin
        frame_discard <= !spec_last;
      end else begin
        if (!frame_pilot_open) begin
          frame <= frame + 4'd1;
        end
        if (frame_pilot_count == 9'd511) begin
          frame_pilot_count <= '0;
          frame_discard <= !spec_last;
        end else if (spec_last) begin
          frame_pilot_count <= '0;
        end else begin
          frame_pilot_count <= frame_pilot_count + 9'd1;
        end
      end
    end else if (accept) begin
      frame_pilot_count <= '0;
      frame_discard <= 1'b0;
    end
  end

  // A noise loading of 0 is taken as 1, so the determinant never reaches 0
  assign incoming.kind = spec_kind;
  assign incoming.last = spec_last;
  assign incoming.data = spec_data;
  assign incoming.cut = cut;
  assign incoming.second = second_block;
  assign incoming.index = position;
  assign incoming.err = a_malformed || (block_first ? resp_err : block_err) || end_bad || dropped[frame];
  assign incoming.ends = at_end;
  assign incoming.bank = swap_bank;
  assign incoming.noise = (cfg_noise == 16'd0) ? 16'd1 : cfg_noise;
  assign incoming.enable = cfg_enable;

  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_ptr] <= incoming;
    end
  end

  // Head of the buffer

  item_t       head;
  logic        head_valid;
  logic [8:0]  pilot_count;
  logic        pilot_short;
  logic        discard;
  logic        abort_sent;
  logic        pad;
  logic        fwd_room;
  logic        push;
  logic [31:0] push_data;
  logic [1:0]  push_kind;
  logic        push_last;

  assign head = entry[read_ptr];
  assign head_valid = count != 2'd0;
  assign pad = pilot_count != 9'd0 && (pilot_short || (head_valid && head.kind != KIND_PILOT));

  always_comb begin
    push = 1'b0;
    push_data = '0;
    push_kind = KIND_PILOT;
    push_last = 1'b0;
    pop = 1'b0;
    bin_valid = 1'b0;
    if (pad) begin
      push = fwd_room;
      push_last = pilot_count == 9'd511;
    end else if (head_valid && head.cut && !abort_sent) begin
      push = fwd_room;
      push_kind = FWD_KIND_ABORT;
      push_last = 1'b1;
    end else if (head_valid && !(head.cut && wait_ack)) begin
      case (head.kind)
        KIND_PILOT: begin
          push = fwd_room && !discard;
          pop = fwd_room || discard;
          push_data = head.data;
          push_last = pilot_count == 9'd511;
        end
        KIND_CONFIG: begin
          push = fwd_room;
          pop = fwd_room;
          push_data = head.data;
          push_kind = KIND_CONFIG;
          push_last = head.last;
        end
        KIND_DATA: begin
          bin_valid = 1'b1;
          pop = bin_take;
        end
        default: begin
          pop = 1'b1;
        end
      endcase
    end
  end

  // A pilot of 512 bins is bad when its last bin is a pad or lacks last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_count <= '0;
      pilot_short <= 1'b0;
      discard <= 1'b0;
      abort_sent <= 1'b0;
      pilot_bad <= 1'b0;
    end else begin
      if (push && push_kind == KIND_PILOT) begin
        pilot_count <= pilot_count + 9'd1;
        if (pilot_count == 9'd511) begin
          pilot_short <= 1'b0;
          pilot_bad <= pad || !head.last;
        end else if (!pad && head.last) begin
          pilot_short <= 1'b1;
        end
      end
      if (push && push_kind == KIND_PILOT && !pad && pilot_count == 9'd511) begin
        discard <= !head.last;
      end else if (pop && head.kind == KIND_PILOT && discard) begin
        discard <= !head.last;
      end else if (pop && head.kind != KIND_PILOT) begin
        discard <= 1'b0;
      end
      if (pop) begin
        abort_sent <= 1'b0;
      end else if (push && push_kind == FWD_KIND_ABORT) begin
        abort_sent <= 1'b1;
      end
    end
  end

  assign bin_equalize = head.second && head.enable;
  assign bin_store = !head.second;
  assign bin_index = head.index;
  assign bin_data = head.data;
  assign bin_err = head.err;
  assign bin_end = head.ends;
  assign bin_bank = head.bank;
  assign bin_noise = head.noise;

  // Forward port, an output register and one spare

  logic        fwd_taken;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic [1:0]  spare_kind;
  logic        spare_last;

  assign fwd_room = !spare_valid;
  assign fwd_taken = fwd_valid && fwd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      fwd_data <= '0;
      fwd_kind <= '0;
      fwd_last <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!fwd_valid || fwd_taken) begin
      if (spare_valid) begin
        fwd_valid <= 1'b1;
        fwd_data <= spare_data;
        fwd_kind <= spare_kind;
        fwd_last <= spare_last;
      end else begin
        fwd_valid <= push;
        fwd_data <= push_data;
        fwd_kind <= push_kind;
        fwd_last <= push_last;
      end
      spare_valid <= spare_valid && push;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      spare_data <= push_data;
      spare_kind <= push_kind;
      spare_last <= push_last;
    end
  end

endmodule

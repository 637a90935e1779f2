// Spectrum link of one channel.
// An accepted item is held for a cycle in the link register, together with the noise loading and
// enable of its acceptance cycle, and is labelled there (data block and bin, length checks, error,
// frame and bank swap). It then waits in a two-entry buffer, or is taken straight from the link
// register when the buffer is empty. From the head, pilots go to the forward port padded or cut to
// 512 bins, packets go there whole or closed by an abort item, data bins enter the equalizer once a
// period and reserved items are dropped. spec_ready is held low for C - 1 cycles after a data item,
// from the end of a packet until its acknowledge, and while an item waits in the link or a short
// pilot is padded, so that no item is taken that would wait behind forwarding work.
module fde_chan_link
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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
  input  logic        frm_resync,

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
  logic        resync;
  logic [15:0] dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      event_valid <= 1'b0;
      event_drop <= 1'b0;
      event_number <= '0;
      resync <= 1'b0;
    end else begin
      ack <= cfg_ack;
      event_valid <= frm_valid;
      event_drop <= frm_drop;
      event_number <= frm_number;
      resync <= frm_resync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (event_valid) begin
      dropped[event_number] <= event_drop;
    end
  end

  // Link register, loaded every cycle straight from the pins

  logic        link_valid;
  logic [1:0]  link_kind;
  logic        link_last;
  logic [31:0] link_data;
  logic [15:0] link_noise;
  logic        link_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_kind <= KIND_DATA;
      link_last <= 1'b0;
      link_noise <= 16'd1;
      link_enable <= 1'b1;
    end else begin
      link_valid <= spec_valid && spec_ready;
      link_kind <= spec_kind;
      link_last <= spec_last;
      link_noise <= cfg_noise;
      link_enable <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= spec_data;
  end

  // Acceptance, decoded from the link register

  logic       accept;
  logic       accept_data;
  logic       accept_pilot;
  logic       accept_config;
  logic       pop;
  logic       buffer_write;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_ptr;
  logic       read_ptr;
  logic [2:0] gap;
  logic [2:0] gap_next;
  logic       wait_ack;
  logic       wait_ack_next;
  logic       packet_open;
  logic       packet_open_next;
  logic       cut;
  logic       ready_idle;
  logic       ready_pilot;
  logic       ready_config;
  logic       ready_reserved;
  logic       ready_taken;
  logic       transfer;
  logic       pilot_short_next;
  logic       pilot_open;
  logic [8:0] pilot_count;
  logic       ready_next;
  item_t      entry [2];
  item_t      incoming;

  assign accept = link_valid;
  assign accept_data = accept && link_kind == KIND_DATA;
  assign accept_pilot = accept && link_kind == KIND_PILOT;
  assign accept_config = accept && link_kind == KIND_CONFIG;
  assign cut = accept && packet_open && link_kind != KIND_CONFIG;

  assign count_next = count + 2'(accept) - 2'(pop);
  assign buffer_write = accept && !(pop && count == 2'd0);
  assign gap_next = accept_data ? 3'(C - 2) : (gap == '0) ? '0 : gap - 3'd1;
  assign wait_ack_next = (wait_ack && !ack) || (accept_config && link_last) || cut;
  assign packet_open_next = accept_config ? !link_last : (accept ? 1'b0 : packet_open);

  // An item that stops the link (data, the end of a pilot or a packet, or an item that cuts one) is
  // decoded a cycle after its transfer. So the transfer itself drops spec_ready for the next cycle,
  // and the decoded item keeps it low from then on. An item taken behind one that cannot move, or
  // behind a short pilot's padding, would wait there for the forward port or an acknowledge, so
  // spec_ready also stays low while any item is left in the link and while a pilot is padded.
  // The pins have 1.5 ns to the register, so they only select among next states made ready
  // beforehand, one for each kind of item taken now. The pilot term there comes from registers:
  // a pilot is open, or the link register holds a pilot item.
  assign ready_idle = !wait_ack_next && gap_next == '0 && count_next == 2'd0 && !pilot_short_next;
  assign pilot_open = pilot_count != 9'd0 || (link_valid && link_kind == KIND_PILOT);
  assign ready_pilot = ready_idle && !packet_open_next;
  assign ready_config = ready_idle && !pilot_open;
  assign ready_reserved = ready_config && !packet_open_next;

  // ABC maps for the deepest path and sees the pins as early as any register, so it merged the
  // select into the deep next-state logic and put the pins six gates from the register. A buffer
  // instance on each next state is a boundary that it cannot map across.
  logic [3:0] ready_states;
  logic [3:0] ready_held;

  assign ready_states = {ready_reserved, ready_config, ready_pilot, ready_idle};

  for (genvar n = 0; n < 4; n++) begin : g_ready_state
    sg13g2_buf_2 u_hold (
      .A(ready_states[n]),
      .X(ready_held[n])
    );
  end

  always_comb begin
    case (spec_kind)
      KIND_DATA:   ready_taken = 1'b0;
      KIND_PILOT:  ready_taken = ready_held[1] && !spec_last;
      KIND_CONFIG: ready_taken = ready_held[2] && !spec_last;
      default:     ready_taken = ready_held[3];
    endcase
  end

  assign transfer = spec_valid && spec_ready;
  assign ready_next = transfer ? ready_taken : ready_held[0];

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
      spec_ready <= ready_next;
      count <= count_next;
      gap <= gap_next;
      wait_ack <= wait_ack_next;
      packet_open <= packet_open_next;
      if (buffer_write) begin
        write_ptr <= !write_ptr;
      end
      if (pop && count != 2'd0) begin
        read_ptr <= !read_ptr;
      end
    end
  end

  // Data block labels, bin position and errors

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
  logic       frame_start;
  logic [3:0] frame;
  logic [3:0] next_frame;
  logic       next_known;
  logic       frame_known;

  assign block_first = second_block && position == 9'd0;
  assign block_start = accept_data && block_first;
  assign at_end = link_last || position == 9'd511;
  assign end_bad = link_last != (position == 9'd511);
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

  // A pilot takes the number of the latest frame-start report since the previous pilot, or else
  // the previous number plus one. Until a pilot has taken a reported number after reset or resync,
  // the count may name the wrong frame, so every bin is flagged.
  assign frame_start = accept_pilot && !frame_discard && !frame_pilot_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 4'hf;
      next_frame <= '0;
      next_known <= 1'b0;
      frame_known <= 1'b0;
    end else if (resync) begin
      next_known <= 1'b0;
      frame_known <= 1'b0;
    end else begin
      if (event_valid && !event_drop) begin
        next_frame <= event_number;
        next_known <= 1'b1;
      end else if (frame_start) begin
        next_known <= 1'b0;
      end
      if (frame_start) begin
        frame <= next_known ? next_frame : frame + 4'd1;
        frame_known <= frame_known || next_known;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pilot_count <= '0;
      frame_discard <= 1'b0;
    end else if (accept_pilot) begin
      if (frame_discard) begin
        frame_discard <= !link_last;
      end else begin
        if (frame_pilot_count == 9'd511) begin
          frame_pilot_count <= '0;
          frame_discard <= !link_last;
        end else if (link_last) begin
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
  assign incoming.kind = link_kind;
  assign incoming.last = link_last;
  assign incoming.data = link_data;
  assign incoming.cut = cut;
  assign incoming.second = second_block;
  assign incoming.index = position;
  assign incoming.err = a_malformed || (block_first ? resp_err : block_err) || end_bad
                      || !frame_known || dropped[frame];
  assign incoming.ends = at_end;
  assign incoming.bank = swap_bank;
  assign incoming.noise = (link_noise == 16'd0) ? 16'd1 : link_noise;
  assign incoming.enable = link_enable;

  for (genvar n = 0; n < 2; n++) begin : g_entry
    item_t item;
    logic  entry_clk;

    fde_clock_gate u_gate_entry (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (buffer_write && write_ptr == 1'(n)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      item <= incoming;
    end

    assign entry[n] = item;
  end

  // Head of the buffer, or the link register while the buffer is empty

  item_t       head;
  logic        head_valid;
  logic        pilot_short;
  logic        discard;
  logic        abort_sent;
  logic        pad;
  logic        fwd_room;
  logic        push;
  logic [31:0] push_data;
  logic [1:0]  push_kind;
  logic        push_last;

  assign head = (count == 2'd0) ? incoming : entry[read_ptr];
  assign head_valid = count != 2'd0 || accept;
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
    end else if (head_valid && !(head.cut && wait_ack && !ack)) begin
      // An item that cut a packet moves in the cycle that its abort's acknowledge arrives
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

  // Pilot count and padding, as the link's ready sees them for the next cycle
  logic push_pilot;

  assign push_pilot = push && push_kind == KIND_PILOT;
  assign pilot_short_next = push_pilot ? pilot_count != 9'd511 && (pilot_short || (!pad && head.last))
                                       : pilot_short;

  // A pilot of 512 bins is bad when its last bin is a pad or lacks last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_count <= '0;
      pilot_short <= 1'b0;
      discard <= 1'b0;
      abort_sent <= 1'b0;
      pilot_bad <= 1'b0;
    end else begin
      pilot_short <= pilot_short_next;
      if (push_pilot) begin
        pilot_count <= pilot_count + 9'd1;
        if (pilot_count == 9'd511) begin
          pilot_bad <= pad || !head.last;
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

  // Forward port, an output register and one spare.
  // As on the equalized link, fwd_ready only opens the port's clock gate and clears the spare flag.

  logic        fwd_advance;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic [1:0]  spare_kind;
  logic        spare_last;
  logic        fwd_clk;
  logic        spare_clk;

  assign fwd_room = !spare_valid;
  assign fwd_advance = !fwd_valid || fwd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (fwd_advance) begin
      fwd_valid <= spare_valid || push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  fde_clock_gate u_gate_forward (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (fwd_advance && (spare_valid || push)),
    .scan_en  (scan_en),
    .gated_clk(fwd_clk)
  );

  always_ff @(posedge fwd_clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_data <= '0;
      fwd_kind <= '0;
      fwd_last <= 1'b0;
    end else if (spare_valid) begin
      fwd_data <= spare_data;
      fwd_kind <= spare_kind;
      fwd_last <= spare_last;
    end else begin
      fwd_data <= push_data;
      fwd_kind <= push_kind;
      fwd_last <= push_last;
    end
  end

  fde_clock_gate u_gate_spare (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (push),
    .scan_en  (scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
    spare_kind <= push_kind;
    spare_last <= push_last;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && !pop && count == 2'd2));
    end
  end

endmodule

// Record header unit
module hre_header
  import hre_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  // Reset pin, for the checks only: it holds them off for the first two edges, in which the
  // reset synchronizer still passes its start state
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic [255:0] rec_tdata,
  input  logic [31:0] rec_tkeep,
  input  logic rec_tlast,
  input  logic [CTX_W-1:0] rec_tid,
  input  logic rec_tuser,
  input  logic rec_tvalid,
  output logic rec_tready,

  output logic first_valid,
  output logic [CTX_W-1:0] first_ctx,
  input  logic first_hold,
  input  logic state_write_next,

  output logic hdr_valid,
  output logic hdr_tail_cut,
  output logic [CTX_W-1:0] hdr_ctx,
  output logic hdr_first,
  output logic hdr_open,
  output logic [1:0] hdr_class,
  output logic hdr_cut,
  output logic [15:0] hdr_epoch,
  output logic [15:0] hdr_sequence,
  output logic [15:0] hdr_length,
  output logic [23:0] hdr_msg_len,
  output logic [23:0] hdr_offset,
  output logic [23:0] hdr_frag_len,

  output logic beat_valid,
  output logic [255:0] beat_data,
  output logic [5:0] beat_tail_end,
  output logic beat_tail_last,
  output logic beat_tail_cut,
  output logic [2:0] beat_records,
  output logic [2:0][5:0] beat_start,
  output logic [2:0][5:0] beat_end,
  output logic [2:0] beat_last,
  output logic [2:0] beat_cut,
  input  logic beat_release
);

  localparam int HELD_W = $clog2(PAYLOAD_BEATS + 1);

  logic ready;
  logic accept;
  logic [5:0] port_count;
  logic [6:0] port_available;
  logic [5:0] port_limit;
  logic [2:0] ring_clk;
  logic [2:0][255:0] ring_data;
  logic [2:0][6:0] ring_available;
  logic [2:0][5:0] ring_limit;
  logic [2:0] ring_last;
  logic [2:0][CTX_W-1:0] ring_tid;
  logic [2:0] ring_user;
  logic [2:0] write_slot;
  logic [2:0] current_slot;
  logic [1:0] beats_in;
  logic [1:0] beats_next;
  logic main_valid;
  logic [255:0] main_data;
  logic main_last;
  logic [CTX_W-1:0] main_tid;
  logic main_user;
  logic [HELD_W-1:0] held;
  logic [HELD_W-1:0] held_next;
  logic first_next;
  logic hold_possible;

  logic [16:0] position;
  logic [16:0] position_next;
  logic [4:0][5:0] shift_copy;
  logic [199:0] header_bytes;
  logic packet_first;
  logic [1:0] pass_count;
  logic [511:0] window;
  logic [7:0] content_type;
  logic [15:0] unused_version;
  logic [15:0] record_epoch;
  logic [47:0] unused_record_number;
  logic [15:0] record_length;
  logic [7:0] handshake_type;
  logic [23:0] message_length;
  logic [15:0] message_sequence;
  logic [23:0] fragment_offset;
  logic [23:0] fragment_length;
  logic handshake;
  logic [6:0] available;
  logic [5:0] lane_limit;
  logic in_window;
  logic header_here;
  logic header_cut;
  logic [16:0] next_position;
  logic long_record;
  logic [7:0] next_near;
  logic [7:0] next_lane;
  logic [63:0] header_fits;
  logic stay;
  logic pass;
  logic record_now;
  logic advance;
  logic [16:0] tail_lane;
  logic [5:0] tail_end;
  logic tail_cut;
  logic tail_last;
  logic [5:0] slot_start;
  logic [5:0] slot_end;
  logic slot_last;
  logic slot_cut;
  logic [1:0] record_class;
  logic header_clk;

  // Count the kept lanes
  always_comb begin
    port_count = '0;
    for (int lane = 0; lane < 32; lane++) begin
      if (rec_tkeep[lane]) begin
        port_count = 6'(lane + 1);
      end
    end
  end

  // Find the lanes that a header may use in the beat and the lane limit of its payload, ahead of the ring
  assign port_available = rec_tlast ? 7'(32 + 32'(port_count)) : 7'd64;
  assign port_limit = rec_tlast ? port_count : 6'd32;

  // Keep beats in a ring of three (previous, current, next). Passes move pointers only, so the
  // wide registers load on a taken beat alone.
  assign accept = rec_tvalid && rec_tready;

  // Take no beat at the edge where the reset takes effect, before the ready flop has cleared
  assign rec_tready = ready && !core_rst;

  assert property (@(posedge core_clk) core_rst |-> !rec_tready);

  for (genvar e = 0; e < 3; e++) begin : ring
    hre_clock_gate u_ring_gate (
      .clk        (core_clk),
      .enable     (accept && write_slot[e]),
      .test_enable(scan_en),
      .gated_clk  (ring_clk[e])
    );

    logic [255:0] data;
    logic [6:0] available_lanes;
    logic [5:0] limit;
    logic last;
    logic [CTX_W-1:0] tid;
    logic user;

    always_ff @(posedge ring_clk[e]) begin
      data <= rec_tdata;
      available_lanes <= port_available;
      limit <= port_limit;
      last <= rec_tlast;
      tid <= rec_tid;
      user <= rec_tuser;
    end

    assign ring_data[e] = data;
    assign ring_available[e] = available_lanes;
    assign ring_limit[e] = limit;
    assign ring_last[e] = last;
    assign ring_tid[e] = tid;
    assign ring_user[e] = user;
  end

  // Select the current and previous beats, slots one-hot
  assign main_valid = beats_in != 2'd0;

  always_comb begin
    available = '0;
    lane_limit = '0;
    main_last = 1'b0;
    main_tid = '0;
    main_user = 1'b0;
    for (int e = 0; e < 3; e++) begin
      available = available | ({7{current_slot[e]}} & ring_available[e]);
      lane_limit = lane_limit | ({6{current_slot[e]}} & ring_limit[e]);
      main_last = main_last | (current_slot[e] & ring_last[e]);
      main_tid = main_tid | ({CTX_W{current_slot[e]}} & ring_tid[e]);
      main_user = main_user | (current_slot[e] & ring_user[e]);
    end
  end

  // Select the beat data through a copy of the slot select per 32 bits, because one select
  // driving 256 bits is too slow for the window that follows. The previous slot is always the
  // one before the current one in the ring, so the copy selects both.
  for (genvar g = 0; g < 8; g++) begin : slot_copy
    logic [2:0] current;
    logic [2:0] previous;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        current <= 3'b001;
      end else if (advance) begin
        current <= {current[1:0], current[2]};
      end
    end

    assign previous = {current[0], current[2:1]};

    assign main_data[32*g +: 32] = ({32{current[0]}} & ring_data[0][32*g +: 32])
                                   | ({32{current[1]}} & ring_data[1][32*g +: 32])
                                   | ({32{current[2]}} & ring_data[2][32*g +: 32]);
    assign beat_data[32*g +: 32] = ({32{previous[0]}} & ring_data[0][32*g +: 32])
                                   | ({32{previous[1]}} & ring_data[1][32*g +: 32])
                                   | ({32{previous[2]}} & ring_data[2][32*g +: 32]);
  end

  // Count beats up to the write unit; take one only with room for it downstream
  assign beats_next = beats_in + 2'(accept) - 2'(advance);
  assign held_next = held + HELD_W'(accept) - HELD_W'(beat_release);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_slot <= 3'b001;
      current_slot <= 3'b001;
      beats_in <= 2'd0;
      held <= '0;
      ready <= 1'b0;
    end else begin
      if (accept) begin
        write_slot <= {write_slot[1:0], write_slot[2]};
      end
      if (advance) begin
        current_slot <= {current_slot[1:0], current_slot[2]};
      end
      beats_in <= beats_next;
      held <= held_next;
      ready <= (beats_next < 2'd2) && (held_next < HELD_W'(PAYLOAD_BEATS)) && !hold_possible;
    end
  end

  // Extract the header from the two-beat window
  assign window = {main_data, beat_data};

  // Shift each five header bytes by their own copy of the position's lane, since one copy would drive
  // every input of the 25-byte shifter
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      header_bytes[40*g +: 40] = 40'((window >> {shift_copy[g], 3'b000}) >> (40 * g));
    end
  end

  assign {fragment_length, fragment_offset, message_sequence, message_length, handshake_type, record_length,
          unused_record_number, record_epoch, unused_version, content_type} = byte_swap(header_bytes);
  assign handshake = (content_type == 8'd22) && (record_length >= 16'd12);

  // Check the header is complete
  assign in_window = (position < 17'd64);
  assign header_here = in_window && (7'(position) + 7'd13 <= available) && (!handshake || (7'(position) + 7'd25 <= available));
  assign header_cut = main_last && (position < 17'(available)) && !header_here;
  // Find the next record's start from the low bits first, since a record length of 64 or more
  // always takes it past the window
  assign long_record = record_length[15:6] != '0;
  assign next_near = 8'(position[5:0]) + 8'd13 + 8'(record_length[5:0]);
  assign next_lane = next_near - 8'd32;
  assign next_position = {1'b0, record_length[15:6], 6'd0} + 17'(next_near);

  // Mark starts whose header ends in this beat
  always_comb begin
    for (int start = 0; start < 64; start++) begin
      if (start <= 39) begin
        header_fits[start] = 1'b1;
      end else if (start <= 51) begin
        header_fits[start] = !((window[8*start +: 8] == 8'd22) && ({window[8*(start+11) +: 8], window[8*(start+12) +: 8]} >= 16'd12));
      end else begin
        header_fits[start] = 1'b0;
      end
    end
  end

  // Pass again while another header ends here
  always_comb begin
    if (!header_here) begin
      stay = 1'b0;
    end else if (main_last) begin
      stay = !long_record && (next_near < 8'(available));
    end else begin
      stay = !long_record && (next_near < 8'd64) && header_fits[next_near[5:0]];
    end
  end

  assign first_valid = main_valid && packet_first;
  assign first_ctx = main_tid;
  assign pass = main_valid && !(first_valid && first_hold);

  // Check that only a state write holds a pass, so that the write side never delays a verdict
  assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n) main_valid && !pass |-> first_valid && first_hold);

  assign record_now = pass && (header_here || header_cut);
  assign advance = pass && !stay;

  // Place the ongoing record's tail
  assign tail_lane = position - 17'd32;
  assign tail_cut = main_last && (position > 17'(available));
  assign tail_last = !tail_cut && (position > 17'd32) && (position <= 17'd64);
  assign tail_end = (position <= 17'd32) ? 6'd0 : ((tail_lane > 17'(lane_limit)) ? lane_limit : 6'(tail_lane));

  // Place this pass's record
  assign slot_cut = header_here && main_last && (long_record || (next_near > 8'(available)));
  assign slot_last = !header_here || (!slot_cut && !long_record && (next_near <= 8'd64));
  assign slot_start = header_here ? 6'(7'(position) + (handshake ? 7'd25 : 7'd13) - 7'd32) : 6'd32;

  always_comb begin
    if (!header_here) begin
      slot_end = 6'd32;
    end else if (long_record || (next_lane > 8'(lane_limit))) begin
      slot_end = lane_limit;
    end else begin
      slot_end = 6'(next_lane);
    end
  end

  // Classify without context state
  always_comb begin
    if (header_cut) begin
      record_class = CLASS_MALFORMED;
    end else if (content_type != 8'd22) begin
      record_class = CLASS_SKIPPED;
    end else if (record_length < 16'd12) begin
      record_class = CLASS_MALFORMED;
    end else if (handshake_type != 8'd1) begin
      record_class = CLASS_SKIPPED;
    end else begin
      record_class = CLASS_FRAGMENT;
    end
  end

  // Take no beat in a cycle in which a packet's first record may be held for a state write. A beat
  // taken then would wait behind up to three held cycles and the passes of the current beat, which
  // can take its verdict past H + 9.
  assign first_next = pass ? (advance && main_last) : packet_first;
  assign hold_possible = (beats_next != 2'd0) && first_next && state_write_next;

  // Step the framing
  always_comb begin
    if (!pass) begin
      position_next = position;
    end else if (advance && main_last) begin
      position_next = 17'd32;
    end else if (advance) begin
      position_next = (header_here ? next_position : position) - 17'd32;
    end else begin
      position_next = next_position;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      position <= 17'd32;
      shift_copy <= {5{6'd32}};
    end else begin
      position <= position_next;
      shift_copy <= {5{position_next[5:0]}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      packet_first <= 1'b1;
      pass_count <= '0;
    end else if (pass) begin
      if (advance) begin
        packet_first <= main_last;
        pass_count <= '0;
      end else begin
        packet_first <= 1'b0;
        pass_count <= pass_count + 2'd1;
      end
    end
  end

  // Register the record for the range-merge unit
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hdr_valid <= 1'b0;
      hdr_tail_cut <= 1'b0;
    end else begin
      hdr_valid <= record_now;
      hdr_tail_cut <= pass && (pass_count == 2'd0) && tail_cut;
    end
  end

  hre_clock_gate u_header_gate (
    .clk        (core_clk),
    .enable     (pass),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    hdr_ctx <= main_tid;
    hdr_first <= packet_first;
    hdr_open <= packet_first && main_user;
    hdr_class <= record_class;
    hdr_cut <= slot_cut;
    hdr_epoch <= record_epoch;
    hdr_length <= record_length;
    hdr_msg_len <= message_length;
    hdr_sequence <= message_sequence;
    hdr_offset <= fragment_offset;
    hdr_frag_len <= fragment_length;
  end

  // Record where each payload lies, three slots
  always_ff @(posedge core_clk) begin
    if (pass && (pass_count == 2'd0)) begin
      beat_tail_end <= tail_end;
      beat_tail_last <= tail_last;
      beat_tail_cut <= tail_cut;
      beat_records <= 3'(record_now);
    end else if (record_now) begin
      beat_records <= 3'(pass_count) + 3'd1;
    end
    if (record_now && (pass_count != 2'd3)) begin
      beat_start[pass_count] <= slot_start;
      beat_end[pass_count] <= slot_end;
      beat_last[pass_count] <= slot_last;
      beat_cut[pass_count] <= slot_cut;
    end
  end

  // Check that a fourth record in a beat is a header cut short, which needs no slot: three complete
  // headers end at least 13 lanes apart, so only a last beat holds a fourth, cut inside its header
  assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n) (record_now && (pass_count == 2'd3)) |-> header_cut);

  // Hand the beat on after its last pass
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= advance;
    end
  end

  // Swap the big-endian fields
  function automatic logic [199:0] byte_swap(input logic [199:0] bytes);
    logic [199:0] fields;
    fields = bytes;
    fields[39:24] = {bytes[31:24], bytes[39:32]};
    fields[103:88] = {bytes[95:88], bytes[103:96]};
    fields[135:112] = {bytes[119:112], bytes[127:120], bytes[135:128]};
    fields[151:136] = {bytes[143:136], bytes[151:144]};
    fields[175:152] = {bytes[159:152], bytes[167:160], bytes[175:168]};
    fields[199:176] = {bytes[183:176], bytes[191:184], bytes[199:192]};
    return fields;
  endfunction

endmodule

// Payload delay
module hre_payload_delay
  import hre_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  // Reset pin, for the checks only: it holds them off for the first two edges, in which the
  // reset synchronizer still passes its start state
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic beat_valid,
  input  logic [255:0] beat_data,
  input  logic [5:0] beat_tail_end,
  input  logic beat_tail_last,
  input  logic beat_tail_cut,
  input  logic [2:0] beat_records,
  input  logic [2:0][5:0] beat_start,
  input  logic [2:0][5:0] beat_end,
  input  logic [2:0] beat_last,
  input  logic [2:0] beat_cut,
  output logic beat_release,

  input  logic decision_valid,
  input  logic decision_store,
  input  logic [CTX_W-1:0] decision_ctx,
  input  logic [10:0] decision_offset,
  input  logic [11:0] decision_end,
  input  logic decision_left_held,
  input  logic decision_right_held,
  input  logic decision_complete,
  input  logic [11:0] decision_msg_len,

  output logic seg_valid,
  input  logic seg_ready,
  output logic seg_pending,
  output logic [255:0] seg_data,
  output logic [7:0][4:0] seg_shift,
  output logic [CTX_W-1:0] seg_ctx,
  output logic [WORD_W-1:0] seg_word,
  output logic [31:0] seg_low_mask,
  output logic [31:0] seg_high_mask,
  output logic seg_first,
  output logic seg_left_held,
  output logic seg_right_held,
  output logic seg_last,
  output logic seg_cut,
  output logic seg_complete,
  output logic [11:0] seg_msg_len
);

  localparam int BEATS = PAYLOAD_BEATS;
  localparam int BEAT_W = $clog2(BEATS);
  localparam int DECISIONS = 3 * PAYLOAD_BEATS;
  localparam int DECISION_W = $clog2(DECISIONS);
  localparam int DECISION_BITS = 1 + CTX_W + 1 + 1 + 1 + 12;
  localparam int BOUNDS_BITS = 11 + 12;

  // Beats
  logic [BEATS-1:0][255:0] entry_data;
  logic [BEATS-1:0][5:0] entry_tail_end;
  logic [BEATS-1:0] entry_tail_last;
  logic [BEATS-1:0] entry_tail_cut;
  logic [BEATS-1:0][2:0] entry_records;
  logic [BEATS-1:0][2:0][5:0] entry_start;
  logic [BEATS-1:0][2:0][5:0] entry_end;
  logic [BEATS-1:0][2:0] entry_last;
  logic [BEATS-1:0][2:0] entry_cut;
  logic [BEATS-1:0] entry_clk;
  logic [BEATS-1:0] beat_head;
  logic [BEATS-1:0] start_head;
  logic [BEATS-1:0] stop_head;
  logic [BEATS-1:0] beat_tail;
  logic [BEAT_W:0] beat_count;
  logic [255:0] head_data;
  logic [5:0] head_tail_end;
  logic head_tail_last;
  logic head_tail_cut;
  logic [2:0] head_records;
  logic [2:0][5:0] head_start;
  logic [2:0][5:0] head_end;
  logic [2:0] head_last;
  logic [2:0] head_cut;

  // Decisions
  logic [DECISIONS-1:0][DECISION_BITS-1:0] decision_fifo;
  logic [DECISION_BITS-1:0] decision_head_word;
  logic [DECISIONS-1:0][BOUNDS_BITS-1:0] bounds_fifo;
  logic [BOUNDS_BITS-1:0] bounds_head_word;
  logic [DECISIONS-1:0] decision_head;
  logic [DECISIONS-1:0] bounds_decision_head;
  logic [DECISIONS-1:0] decision_tail;
  logic [DECISION_W:0] decision_count;
  logic decision_ready;
  logic decision_pop;
  logic head_store;
  logic [CTX_W-1:0] head_ctx;
  logic [10:0] head_offset;
  logic [11:0] head_clip;
  logic head_left;
  logic head_right;
  logic head_complete;
  logic [11:0] head_msg_len;

  // Record whose payload continues into the next beat
  logic current_store;
  logic [CTX_W-1:0] current_ctx;
  logic [11:0] current_next;
  logic [11:0] current_end;
  logic current_first;
  logic current_left;
  logic current_right;
  logic current_complete;
  logic [11:0] current_msg_len;

  // Head beat walk
  logic [2:0] slot;
  logic head_valid;
  logic at_tail;
  logic [1:0] record_index;
  logic at_record;
  logic final_slot;
  logic [5:0] record_start;
  logic [5:0] record_end;
  logic record_last;
  logic record_cut;
  logic emit;
  logic step;
  logic output_free;
  logic output_clk;
  logic [4:0] next_shift;
  logic [6:0] next_word;
  logic [5:0] lane_count;
  logic [6:0] span_end;
  logic [12:0] clip_relative;
  logic [6:0] cap;
  logic [31:0] next_low_mask;
  logic [31:0] next_high_mask;
  logic [5:0] next_start;
  logic [5:0] next_stop;
  logic [CTX_W-1:0] next_ctx;
  logic [11:0] next_offset;
  logic [11:0] next_end;
  logic next_first;
  logic next_left_held;
  logic next_right_held;
  logic next_last;
  logic next_cut;
  logic next_complete;
  logic [11:0] next_msg_len;

  // Store a beat from the header unit
  for (genvar e = 0; e < BEATS; e++) begin : entry
    hre_clock_gate u_entry_gate (
      .clk        (core_clk),
      .enable     (beat_valid && beat_tail[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[e])
    );

    logic [255:0] data;
    logic [5:0] tail_end;
    logic tail_last;
    logic tail_cut;
    logic [2:0] records;
    logic [2:0][5:0] start;
    logic [2:0][5:0] stop;
    logic [2:0] last;
    logic [2:0] cut;

    always_ff @(posedge entry_clk[e]) begin
      data <= beat_data;
      tail_end <= beat_tail_end;
      tail_last <= beat_tail_last;
      tail_cut <= beat_tail_cut;
      records <= beat_records;
      start <= beat_start;
      stop <= beat_end;
      last <= beat_last;
      cut <= beat_cut;
    end

    assign entry_data[e] = data;
    assign entry_tail_end[e] = tail_end;
    assign entry_tail_last[e] = tail_last;
    assign entry_tail_cut[e] = tail_cut;
    assign entry_records[e] = records;
    assign entry_start[e] = start;
    assign entry_end[e] = stop;
    assign entry_last[e] = last;
    assign entry_cut[e] = cut;
  end

  // Store a decision from the range-merge unit
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < DECISIONS; e++) begin
      if (decision_valid && decision_tail[e]) begin
        decision_fifo[e] <= {decision_store, decision_ctx, decision_left_held, decision_right_held, decision_complete,
                             decision_msg_len};
        bounds_fifo[e] <= {decision_offset, decision_end};
      end
    end
  end

  // Select the head beat and the head decision, pointers one-hot. The fragment bounds, which start
  // the segment arithmetic, are held apart and selected through their own copy of the pointer.
  always_comb begin
    head_tail_end = '0;
    head_tail_last = 1'b0;
    head_tail_cut = 1'b0;
    head_records = '0;
    head_start = '0;
    head_end = '0;
    head_last = '0;
    head_cut = '0;
    for (int e = 0; e < BEATS; e++) begin
      head_tail_end = head_tail_end | ({6{beat_head[e]}} & entry_tail_end[e]);
      head_tail_last = head_tail_last | (beat_head[e] & entry_tail_last[e]);
      head_tail_cut = head_tail_cut | (beat_head[e] & entry_tail_cut[e]);
      head_records = head_records | ({3{beat_head[e]}} & entry_records[e]);
      head_start = head_start | ({18{start_head[e]}} & entry_start[e]);
      head_end = head_end | ({18{stop_head[e]}} & entry_end[e]);
      head_last = head_last | ({3{beat_head[e]}} & entry_last[e]);
      head_cut = head_cut | ({3{beat_head[e]}} & entry_cut[e]);
    end
    decision_head_word = '0;
    for (int e = 0; e < DECISIONS; e++) begin
      decision_head_word = decision_head_word | ({DECISION_BITS{decision_head[e]}} & decision_fifo[e]);
    end
    bounds_head_word = '0;
    for (int e = 0; e < DECISIONS; e++) begin
      bounds_head_word = bounds_head_word | ({BOUNDS_BITS{bounds_decision_head[e]}} & bounds_fifo[e]);
    end
  end

  // Select the head beat's data through a copy of the head pointer per 32 bits, and its record
  // starts and ends through two more, so that the segment masks do not wait for a pointer driving
  // 256 bits
  for (genvar g = 0; g < 8; g++) begin : head_copy
    logic [BEATS-1:0] head;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        head <= BEATS'(1);
      end else if (step && final_slot) begin
        head <= {head[BEATS-2:0], head[BEATS-1]};
      end
    end

    always_comb begin
      head_data[32*g +: 32] = '0;
      for (int e = 0; e < BEATS; e++) begin
        head_data[32*g +: 32] = head_data[32*g +: 32] | ({32{head[e]}} & entry_data[e][32*g +: 32]);
      end
    end
  end

  assign {head_store, head_ctx, head_left, head_right, head_complete, head_msg_len} = decision_head_word;
  assign {head_offset, head_clip} = bounds_head_word;

  // Walk the head beat, one slot a cycle: the ongoing record's tail, then each new record. The
  // tail slot is taken when the beat holds bytes of the ongoing record, and also when it holds
  // none but ends the packet inside that record (a last beat with rec_tkeep = 0), so that the
  // cut reaches the write unit.
  assign head_valid = beat_count != '0;
  assign at_tail = (slot == 3'd0) && ((head_tail_end != 6'd0) || head_tail_cut);
  assign record_index = (slot == 3'd0) ? 2'd0 : 2'(slot - 3'd1);
  assign at_record = !at_tail && (3'(record_index) < head_records);
  assign final_slot = at_tail ? (head_records == 3'd0) : (3'(record_index) + 3'd1 >= head_records);

  // Select the record slot. A fourth record of a beat is a header cut short, with no payload.
  always_comb begin
    case (record_index)
      2'd0: begin
        record_start = head_start[0];
        record_end = head_end[0];
        record_last = head_last[0];
        record_cut = head_cut[0];
      end
      2'd1: begin
        record_start = head_start[1];
        record_end = head_end[1];
        record_last = head_last[1];
        record_cut = head_cut[1];
      end
      2'd2: begin
        record_start = head_start[2];
        record_end = head_end[2];
        record_last = head_last[2];
        record_cut = head_cut[2];
      end
      default: begin
        record_start = 6'd32;
        record_end = 6'd32;
        record_last = 1'b1;
        record_cut = 1'b0;
      end
    endcase
  end
  assign decision_ready = decision_count != '0;

  always_comb begin
    if (at_tail) begin
      emit = current_store;
    end else if (at_record) begin
      emit = decision_ready && head_store
             && ((record_start != record_end) || record_last || record_cut);
    end else begin
      emit = 1'b0;
    end
  end

  assign step = head_valid && (!at_record || decision_ready) && (!emit || output_free);
  assign decision_pop = step && at_record;
  assign beat_release = step && final_slot;
  assign seg_pending = head_valid || seg_valid;

  // Form the segment
  always_comb begin
    if (at_tail) begin
      next_start = 6'd0;
      next_stop = head_tail_end;
      next_ctx = current_ctx;
      next_offset = current_next;
      next_end = current_end;
      next_first = current_first;
      next_left_held = current_left;
      next_right_held = current_right;
      next_last = head_tail_last;
      next_cut = head_tail_cut;
      next_complete = current_complete;
      next_msg_len = current_msg_len;
    end else begin
      next_start = record_start;
      next_stop = record_end;
      next_ctx = head_ctx;
      next_offset = 12'(head_offset);
      next_end = head_clip;
      next_first = 1'b1;
      next_left_held = head_left;
      next_right_held = head_right;
      next_last = record_last;
      next_cut = record_cut;
      next_complete = head_complete;
      next_msg_len = head_msg_len;
    end
  end

  // Place the segment in its word and the next
  assign next_shift = next_start[4:0] - next_offset[4:0];
  assign next_word = next_offset[11:5];
  assign lane_count = next_stop - next_start;
  assign span_end = 7'(next_offset[4:0]) + 7'(lane_count);
  assign clip_relative = {1'b0, next_end} - {1'b0, next_word, 5'd0};

  always_comb begin
    if (clip_relative[12]) begin
      cap = 7'd0;
    end else if (clip_relative < 13'(span_end)) begin
      cap = 7'(clip_relative);
    end else begin
      cap = span_end;
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      next_low_mask[j] = (5'(j) >= next_offset[4:0]) && (7'(j) < cap);
      next_high_mask[j] = 7'(j + 32) < cap;
    end
  end

  // Register the segment for the write unit
  assign output_free = !seg_valid || seg_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      seg_valid <= 1'b0;
    end else if (output_free) begin
      seg_valid <= step && emit;
    end
  end

  hre_clock_gate u_output_gate (
    .clk        (core_clk),
    .enable     (step && emit),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    seg_data <= head_data;
    seg_shift <= {8{next_shift}};
    seg_ctx <= next_ctx;
    seg_word <= WORD_W'(next_word);
    seg_low_mask <= next_low_mask;
    seg_high_mask <= next_high_mask;
    seg_first <= next_first;
    seg_left_held <= next_left_held;
    seg_right_held <= next_right_held;
    seg_last <= next_last;
    seg_cut <= next_cut;
    seg_complete <= next_complete;
    seg_msg_len <= next_msg_len;
  end

  // Follow the ongoing record
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      current_store <= 1'b0;
    end else if (decision_pop) begin
      current_store <= head_store;
    end
  end

  always_ff @(posedge core_clk) begin
    if (decision_pop) begin
      current_ctx <= head_ctx;
      current_next <= 12'(head_offset) + 12'(record_end) - 12'(record_start);
      current_end <= head_clip;
      current_first <= record_start == record_end;
      current_left <= head_left;
      current_right <= head_right;
      current_complete <= head_complete;
      current_msg_len <= head_msg_len;
    end else if (step && at_tail) begin
      current_next <= current_next + 12'(head_tail_end);
      current_first <= 1'b0;
    end
  end

  // Move the pointers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slot <= '0;
      beat_head <= BEATS'(1);
      start_head <= BEATS'(1);
      stop_head <= BEATS'(1);
      beat_tail <= BEATS'(1);
      beat_count <= '0;
      decision_head <= DECISIONS'(1);
      bounds_decision_head <= DECISIONS'(1);
      decision_tail <= DECISIONS'(1);
      decision_count <= '0;
    end else begin
      if (step && final_slot) begin
        slot <= '0;
        beat_head <= {beat_head[BEATS-2:0], beat_head[BEATS-1]};
        start_head <= {start_head[BEATS-2:0], start_head[BEATS-1]};
        stop_head <= {stop_head[BEATS-2:0], stop_head[BEATS-1]};
      end else if (step) begin
        slot <= at_tail ? 3'd1 : 3'(record_index) + 3'd2;
      end
      if (beat_valid) begin
        beat_tail <= {beat_tail[BEATS-2:0], beat_tail[BEATS-1]};
      end
      beat_count <= beat_count + (BEAT_W+1)'(beat_valid) - (BEAT_W+1)'(step && final_slot);
      if (decision_pop) begin
        decision_head <= {decision_head[DECISIONS-2:0], decision_head[DECISIONS-1]};
        bounds_decision_head <= {bounds_decision_head[DECISIONS-2:0], bounds_decision_head[DECISIONS-1]};
      end
      if (decision_valid) begin
        decision_tail <= {decision_tail[DECISIONS-2:0], decision_tail[DECISIONS-1]};
      end
      decision_count <= decision_count + (DECISION_W+1)'(decision_valid) - (DECISION_W+1)'(decision_pop);
    end
  end

  // Check the credit keeps both queues from overflowing
  assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n) beat_valid |-> beat_count < (BEAT_W+1)'(BEATS) || (step && final_slot));
  assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n) decision_valid |-> decision_count < (DECISION_W+1)'(DECISIONS) || decision_pop);

endmodule

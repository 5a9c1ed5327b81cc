// Range-merge unit
module hre_range_merge
  import hre_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,

  input  logic [11:0] msg_limit,

  input  logic first_valid,
  input  logic [CTX_W-1:0] first_ctx,
  output logic first_hold,
  output logic state_write_next,

  input  logic hdr_valid,
  input  logic hdr_tail_cut,
  input  logic [CTX_W-1:0] hdr_ctx,
  input  logic hdr_first,
  input  logic hdr_open,
  input  logic [1:0] hdr_class,
  input  logic hdr_cut,
  input  logic [15:0] hdr_epoch,
  input  logic [15:0] hdr_sequence,
  input  logic [15:0] hdr_length,
  input  logic [23:0] hdr_msg_len,
  input  logic [23:0] hdr_offset,
  input  logic [23:0] hdr_frag_len,

  input  logic release_valid,
  input  logic [CTX_W-1:0] release_ctx,

  output logic verdict_valid,
  output logic [CTX_W-1:0] verdict_ctx,
  output logic [2:0] verdict_code,

  output logic decision_valid,
  output logic decision_store,
  output logic [CTX_W-1:0] decision_ctx,
  output logic [10:0] decision_offset,
  output logic [11:0] decision_end,
  output logic decision_left_held,
  output logic decision_right_held,
  output logic decision_complete,
  output logic [11:0] decision_msg_len,

  output logic cut_event
);

  localparam int RANGES = 8;
  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_ASSEMBLING = 2'd1;
  localparam logic [1:0] PHASE_BUSY = 2'd2;

  // Context phases, with each record's update applied one cycle later
  logic [CONTEXTS-1:0][1:0] phase;
  logic update_valid;
  logic [CTX_W-1:0] update_ctx;
  logic [1:0] update_phase;
  logic [1:0] first_phase;
  logic [1:0] header_phase;
  logic need_read;
  logic read_issue;
  logic read_pending;

  // Kept state of the last record
  logic state_held;
  logic state_write;
  logic [CTX_W-1:0] state_ctx;
  logic [15:0] state_epoch;
  logic [15:0] state_sequence;
  logic [11:0] state_length;
  logic [RANGES-1:0] state_valid;
  logic [RANGES-1:0][10:0] state_start;
  logic [RANGES-1:0][11:0] state_stop;
  logic state_clk;

  // Macro ports
  logic macro_ce;
  logic [CTX_W-1:0] macro_addr;
  logic [27:0] key_wdata;
  logic [27:0] sequence_wdata;
  logic [255:0] range_wdata;
  logic [27:0] key_rdata;
  logic [15:0] sequence_rdata;
  logic [11:0] unused_sequence_spare;
  logic [255:0] range_rdata;

  // State for the record in M2
  logic load_source;
  logic source_clk;
  logic [15:0] source_epoch;
  logic [15:0] source_sequence;
  logic [11:0] source_length;
  logic [RANGES-1:0][11:0] source_length_copy;
  logic [RANGES-1:0] source_valid;
  logic [RANGES-1:0][10:0] source_start;
  logic [RANGES-1:0][11:0] source_stop;

  // M1
  logic [11:0] limit;
  logic wide_field;
  logic [12:0] fragment_end;
  logic header_bad;
  logic m1_valid;
  logic m1_token;
  logic [CTX_W-1:0] m1_ctx;
  logic m1_first;
  logic m1_open;
  logic [1:0] m1_class;
  logic m1_cut;
  logic [31:0] m1_key;
  logic [11:0] m1_msg_len;
  logic [10:0] m1_offset;
  logic [11:0] m1_end;
  logic [RANGES-1:0][10:0] m1_offset_copy;
  logic [RANGES-1:0][11:0] m1_end_copy;
  logic m1_whole;
  logic [1:0] m1_phase;
  logic m1_forward;
  logic m1_released;

  // M2
  logic in_range;
  logic [1:0] phase_now;
  logic [1:0] phase_entry;
  logic [15:0] result_epoch;
  logic [15:0] result_sequence;
  logic [11:0] result_length;
  logic [RANGES-1:0] result_valid;
  logic [RANGES-1:0][10:0] result_start;
  logic [RANGES-1:0][11:0] result_stop;
  logic chain;
  logic from_state;
  logic [11:0] clip_end;
  logic nothing_left;
  logic [RANGES-1:0] touch;
  logic [RANGES-1:0] contain;
  logic [RANGES-1:0] extend_left;
  logic [RANGES-1:0] extend_right;
  logic [RANGES-1:0] free;
  logic [RANGES-1:0] slot;
  logic [10:0] merged_start;
  logic [11:0] merged_stop;
  logic list_full;
  logic message_done;
  logic key_older;
  logic key_newer;
  logic fresh;
  logic merge;
  logic store;
  logic [2:0] code;
  logic [1:0] phase_next;
  logic [2:0] last_code;
  logic cut_counted;
  logic cut_drop;

  // M3
  logic m2_valid;
  logic m2_store;
  logic [CTX_W-1:0] m2_ctx;
  logic [10:0] m2_offset;
  logic [11:0] m2_end;
  logic m2_complete;
  logic [11:0] m2_msg_len;
  logic [11:0] word_start;
  logic [12:0] word_stop;
  logic [RANGES-1:0] held_left;
  logic [RANGES-1:0] held_right;

  // Look up the phases of the first record in P and of the record entering M1, taking the
  // update that is still waiting to be applied
  always_comb begin
    first_phase = PHASE_IDLE;
    header_phase = PHASE_IDLE;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (first_ctx == CTX_W'(c)) begin
        first_phase = phase[c];
      end
      if (hdr_ctx == CTX_W'(c)) begin
        header_phase = phase[c];
      end
    end
    if (update_valid && (update_ctx == first_ctx)) begin
      first_phase = update_phase;
    end
    if (update_valid && (update_ctx == hdr_ctx)) begin
      header_phase = update_phase;
    end
  end

  // Read state for a packet's first record
  assign need_read = first_valid && (32'(first_ctx) < CONTEXTS) && (first_phase == PHASE_ASSEMBLING);

  // Hold it while a state write runs
  assign first_hold = need_read && state_write;
  assign read_issue = need_read && !state_write;

  // Drive the state macros
  assign macro_ce = read_issue || state_write;
  assign macro_addr = state_write ? state_ctx : first_ctx;
  assign key_wdata = {state_length, state_epoch};
  assign sequence_wdata = {12'd0, state_sequence};

  always_comb begin
    range_wdata = '0;
    for (int i = 0; i < RANGES; i++) begin
      range_wdata[24*i +: 24] = {state_valid[i], state_start[i], state_stop[i]};
    end
  end

  hre_sram_64x28 u_key_ram (
    .clk  (core_clk),
    .ce   (macro_ce),
    .we   (state_write),
    .addr (macro_addr),
    .wdata(key_wdata),
    .rdata(key_rdata)
  );

  hre_sram_64x28 u_sequence_ram (
    .clk  (core_clk),
    .ce   (macro_ce),
    .we   (state_write),
    .addr (macro_addr),
    .wdata(sequence_wdata),
    .rdata({unused_sequence_spare, sequence_rdata})
  );

  hre_sram_64x256 u_range_ram (
    .clk  (core_clk),
    .ce   (macro_ce),
    .we   (state_write),
    .addr (macro_addr),
    .wdata(range_wdata),
    .rdata(range_rdata)
  );

  // M1: check the header fields. The sums are taken on 12 bits, because any field of 4096 or more
  // fails by itself once the message length is within the limit.
  assign limit = (msg_limit > 12'(MSG_MAX)) ? 12'(MSG_MAX) : msg_limit;
  assign wide_field = (hdr_msg_len[23:12] != '0) || (hdr_offset[23:12] != '0) || (hdr_frag_len[23:12] != '0);
  assign fragment_end = 13'(hdr_offset[11:0]) + 13'(hdr_frag_len[11:0]);
  assign header_bad = wide_field || (hdr_frag_len == 24'd0) || (hdr_msg_len == 24'd0)
                      || (hdr_length != 16'(hdr_frag_len[11:0]) + 16'd12)
                      || (fragment_end > 13'(hdr_msg_len[11:0])) || (hdr_msg_len[11:0] > limit);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_pending <= 1'b0;
      m1_valid <= 1'b0;
      m1_token <= 1'b0;
    end else begin
      read_pending <= read_issue;
      m1_valid <= hdr_valid;
      m1_token <= hdr_tail_cut;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hdr_valid || hdr_tail_cut) begin
      m1_ctx <= hdr_ctx;
      m1_first <= hdr_first;
      m1_open <= hdr_open;
      m1_class <= ((hdr_class == CLASS_FRAGMENT) && header_bad) ? CLASS_MALFORMED : hdr_class;
      m1_cut <= hdr_cut;
      m1_key <= {hdr_epoch, hdr_sequence};
      m1_msg_len <= hdr_msg_len[11:0];
      m1_offset <= hdr_offset[10:0];
      m1_end <= fragment_end[11:0];
      m1_whole <= (hdr_offset == 24'd0) && (hdr_frag_len == hdr_msg_len);
      m1_phase <= header_phase;
      m1_forward <= (m1_valid || cut_drop) && (m1_ctx == hdr_ctx);
      m1_released <= release_valid && (release_ctx == hdr_ctx);
    end
  end

  // Copy the fragment bounds once per held range, so that the range compares of M2 start without fan-out
  always_ff @(posedge core_clk) begin
    if (hdr_valid || hdr_tail_cut) begin
      for (int i = 0; i < RANGES; i++) begin
        m1_offset_copy[i] <= hdr_offset[10:0];
        m1_end_copy[i] <= fragment_end[11:0];
      end
    end
  end

  // M1: load the state for M2. Take M2's result while the context stays, else the kept state when it
  // is of this context, else the macro data; these cover every write the macro read cannot see.
  // The recorded length is loaded once more for each held range, which compares with it.
  assign chain = m1_valid && (m1_ctx == hdr_ctx);
  assign from_state = state_held && (state_ctx == hdr_ctx);
  assign load_source = (hdr_valid && hdr_first) ? (chain || from_state || read_pending) : m1_valid;

  hre_clock_gate u_source_gate (
    .clk        (core_clk),
    .enable     (load_source),
    .test_enable(scan_en),
    .gated_clk  (source_clk)
  );

  always_ff @(posedge source_clk) begin
    if (chain || !hdr_first) begin
      source_epoch <= result_epoch;
      source_sequence <= result_sequence;
      source_length <= result_length;
      source_length_copy <= {RANGES{result_length}};
      source_valid <= result_valid;
      source_start <= result_start;
      source_stop <= result_stop;
    end else if (from_state) begin
      source_epoch <= state_epoch;
      source_sequence <= state_sequence;
      source_length <= state_length;
      source_length_copy <= {RANGES{state_length}};
      source_valid <= state_valid;
      source_start <= state_start;
      source_stop <= state_stop;
    end else begin
      source_epoch <= key_rdata[15:0];
      source_sequence <= sequence_rdata[15:0];
      source_length <= key_rdata[27:16];
      source_length_copy <= {RANGES{key_rdata[27:16]}};
      for (int i = 0; i < RANGES; i++) begin
        source_valid[i] <= range_rdata[24*i + 23];
        source_start[i] <= range_rdata[24*i + 12 +: 11];
        source_stop[i] <= range_rdata[24*i +: 12];
      end
    end
  end

  // M2: take a release of this context in the previous cycle, which wins, else the previous record's
  // change from its update register, else the phase looked up on entry, then apply an open. The
  // release comes from the far side of the block, so it is compared and registered on its own.
  assign in_range = 32'(m1_ctx) < CONTEXTS;

  always_comb begin
    if (m1_released) begin
      phase_now = PHASE_IDLE;
    end else if (m1_forward) begin
      phase_now = update_phase;
    end else begin
      phase_now = m1_phase;
    end
  end

  assign phase_entry = (m1_first && m1_open && (phase_now != PHASE_BUSY)) ? PHASE_IDLE : phase_now;

  // M2: clip to the recorded length
  assign clip_end = (m1_end > source_length) ? source_length : m1_end;
  assign nothing_left = 12'(m1_offset) >= source_length;

  // M2: compare with the held ranges. Both bounds of the clipped end are compared at once, since
  // x <= min(a, b) is x <= a and x <= b, and a held range never ends past the recorded length.
  always_comb begin
    for (int i = 0; i < RANGES; i++) begin
      touch[i] = source_valid[i] && (12'(source_start[i]) <= m1_end_copy[i]) && (12'(source_start[i]) <= source_length_copy[i])
                 && (source_stop[i] >= 12'(m1_offset_copy[i]));
      contain[i] = source_valid[i] && (source_start[i] <= m1_offset_copy[i])
                   && ((source_stop[i] >= m1_end_copy[i]) || (source_stop[i] >= source_length_copy[i]));
      extend_left[i] = touch[i] && (source_start[i] < m1_offset_copy[i]);
      extend_right[i] = touch[i] && (source_stop[i] > m1_end_copy[i]);
    end
  end

  // M2: merge the touching ranges
  always_comb begin
    merged_start = (extend_left == '0) ? m1_offset : 11'd0;
    merged_stop = (extend_right == '0) ? clip_end : 12'd0;
    for (int i = 0; i < RANGES; i++) begin
      merged_start = merged_start | ({11{extend_left[i]}} & source_start[i]);
      merged_stop = merged_stop | ({12{extend_right[i]}} & source_stop[i]);
    end
  end

  // M2: pick the merged range's slot
  assign free = ~source_valid;

  always_comb begin
    slot = '0;
    for (int i = RANGES - 1; i >= 0; i--) begin
      if ((touch != '0) ? touch[i] : free[i]) begin
        slot = RANGES'(1) << i;
      end
    end
  end

  assign list_full = (source_valid == '1) && (touch == '0);
  assign message_done = (merged_start == 11'd0) && (merged_stop == source_length);
  assign key_older = m1_key < {source_epoch, source_sequence};
  assign key_newer = m1_key > {source_epoch, source_sequence};

  // M2: apply the verdict rules in order
  always_comb begin
    fresh = 1'b0;
    merge = 1'b0;
    phase_next = phase_entry;
    if (!in_range) begin
      code = VRD_SKIPPED;
    end else if (phase_entry == PHASE_BUSY) begin
      code = VRD_BUSY;
    end else if (m1_class == CLASS_MALFORMED) begin
      code = VRD_MALFORMED;
      phase_next = PHASE_IDLE;
    end else if (m1_class == CLASS_SKIPPED) begin
      code = VRD_SKIPPED;
    end else if ((phase_entry == PHASE_IDLE) || key_newer) begin
      fresh = 1'b1;
      if (m1_whole) begin
        code = VRD_COMPLETE;
      end else if (phase_entry == PHASE_IDLE) begin
        code = VRD_ACCEPT;
      end else begin
        code = VRD_RESTART;
      end
    end else if (key_older || nothing_left || (contain != '0)) begin
      code = VRD_STALE;
    end else if (list_full) begin
      code = VRD_RANGE_FULL;
    end else begin
      merge = 1'b1;
      code = message_done ? VRD_COMPLETE : VRD_ACCEPT;
    end
    store = fresh || merge;
    if (store) begin
      if (code == VRD_COMPLETE) begin
        phase_next = PHASE_BUSY;
      end else if (m1_cut) begin
        phase_next = PHASE_IDLE;
      end else begin
        phase_next = PHASE_ASSEMBLING;
      end
    end
  end

  assign verdict_valid = m1_valid;
  assign verdict_ctx = m1_ctx;
  assign verdict_code = code;

  // Count cuts of changing records
  assign cut_counted = in_range && ((m1_valid && m1_cut && store)
                       || (m1_token && ((last_code == VRD_ACCEPT) || (last_code == VRD_RESTART) || (last_code == VRD_COMPLETE))));

  // Update the phases: a release at once, the record's change or a cut's drop in the next cycle.
  // Registering the change keeps the late verdict off the 64 contexts' phase bits. A release of
  // the record's context in the same cycle cancels the change, since the release comes later.
  assign cut_drop = m1_token && ((last_code == VRD_ACCEPT) || (last_code == VRD_RESTART));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      update_valid <= 1'b0;
      cut_event <= 1'b0;
    end else begin
      update_valid <= (m1_valid || cut_drop) && !(release_valid && (release_ctx == m1_ctx));
      cut_event <= cut_counted;
    end
  end

  always_ff @(posedge core_clk) begin
    update_ctx <= m1_ctx;
    update_phase <= m1_valid ? phase_next : PHASE_IDLE;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      phase <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (release_valid && (release_ctx == CTX_W'(c))) begin
          phase[c] <= PHASE_IDLE;
        end else if (update_valid && (update_ctx == CTX_W'(c))) begin
          phase[c] <= update_phase;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (m1_valid) begin
      last_code <= code;
    end
  end

  // M2: keep every record's state, and write it in the next cycle when it changed. A record that
  // stores nothing keeps its context's state unchanged, which is still the newest of that context.
  assign state_write_next = m1_valid && store;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state_held <= 1'b0;
      state_write <= 1'b0;
    end else begin
      state_write <= state_write_next;
      if (m1_valid) begin
        state_held <= 1'b1;
      end
    end
  end

  hre_clock_gate u_state_gate (
    .clk        (core_clk),
    .enable     (m1_valid),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  // M2: form the state after the record
  always_comb begin
    if (fresh) begin
      result_epoch = m1_key[31:16];
      result_sequence = m1_key[15:0];
      result_length = m1_msg_len;
      result_valid = RANGES'(1);
      result_start = source_start;
      result_stop = source_stop;
      result_start[0] = m1_offset;
      result_stop[0] = m1_end;
    end else begin
      result_epoch = source_epoch;
      result_sequence = source_sequence;
      result_length = source_length;
      for (int i = 0; i < RANGES; i++) begin
        result_valid[i] = merge ? ((source_valid[i] && !touch[i]) || slot[i]) : source_valid[i];
        result_start[i] = (merge && slot[i]) ? merged_start : source_start[i];
        result_stop[i] = (merge && slot[i]) ? merged_stop : source_stop[i];
      end
    end
  end

  always_ff @(posedge state_clk) begin
    state_ctx <= m1_ctx;
    state_epoch <= result_epoch;
    state_sequence <= result_sequence;
    state_length <= result_length;
    state_valid <= result_valid;
    state_start <= result_start;
    state_stop <= result_stop;
  end

  // M2: pass the clipped range on
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (m1_valid) begin
      m2_store <= store;
      m2_ctx <= m1_ctx;
      m2_offset <= m1_offset;
      m2_end <= fresh ? m1_end : clip_end;
      m2_complete <= code == VRD_COMPLETE;
      m2_msg_len <= fresh ? m1_msg_len : source_length;
    end
  end

  // M3: find held bytes in the edge words
  assign word_start = {1'b0, m2_offset[10:5], 5'd0};
  assign word_stop = {1'b0, (m2_end - 12'd1) | 12'd31} + 13'd1;

  always_comb begin
    for (int i = 0; i < RANGES; i++) begin
      held_left[i] = (m2_offset[4:0] != 5'd0) && state_valid[i] && (state_start[i] < m2_offset) && (state_stop[i] > word_start);
      held_right[i] = (m2_end[4:0] != 5'd0) && state_valid[i] && (13'(state_start[i]) < word_stop) && (state_stop[i] > m2_end);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= m2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (m2_valid) begin
      decision_store <= m2_store;
      decision_ctx <= m2_ctx;
      decision_offset <= m2_offset;
      decision_end <= m2_end;
      decision_left_held <= held_left != '0;
      decision_right_held <= held_right != '0;
      decision_complete <= m2_complete;
      decision_msg_len <= m2_msg_len;
    end
  end

endmodule

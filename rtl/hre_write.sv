// Write unit
module hre_write
  import hre_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  // Reset pin, for the checks only: it holds them off for the first two edges, in which the
  // reset synchronizer still passes its start state
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic seg_valid,
  output logic seg_ready,
  input  logic seg_pending,
  input  logic [255:0] seg_data,
  input  logic [7:0][4:0] seg_shift,
  input  logic [CTX_W-1:0] seg_ctx,
  input  logic [WORD_W-1:0] seg_word,
  input  logic [31:0] seg_low_mask,
  input  logic [31:0] seg_high_mask,
  input  logic seg_first,
  input  logic seg_left_held,
  input  logic seg_right_held,
  input  logic seg_last,
  input  logic seg_cut,
  input  logic seg_complete,
  input  logic [11:0] seg_msg_len,

  output logic [1:0] wr_valid,
  output logic [1:0][CTX_W-1:0] wr_ctx,
  output logic [1:0][WORD_W-1:0] wr_word,
  output logic [1:0][255:0] wr_data,

  output logic [1:0] mrd_valid,
  output logic [1:0][CTX_W-1:0] mrd_ctx,
  output logic [1:0][WORD_W-1:0] mrd_word,
  input  logic [1:0][255:0] mrd_data,
  input  logic [1:0] mrd_data_valid,

  output logic walk_valid,
  output logic [CTX_W-1:0] walk_ctx,
  output logic [11:0] walk_len,
  output logic walk_cut
);

  // Size the queue for fragments that need two merge reads. Each entry is held for 3 +
  // BANK_READ_LATENCY cycles (push, read pick, request, read, write) and can be taken again in the
  // cycle after its write, so 7 cycles. The two words pushed in one cycle, one fragment's last
  // word and the next one's first, can lie on one read path, and one read then waits a cycle.
  // A fragment then takes 7 + 8 = 15 entry cycles, and nine entries take one every 1.67 cycles,
  // within the 1.84 allowed to a 27-byte record, the shortest that needs two reads.
  localparam int QUEUE = BANK_READ_LATENCY + 6;
  localparam int FREE_W = $clog2(QUEUE + 1);
  localparam int MACRO_W = $clog2(MACROS);

  // Segment placement
  logic take;
  logic [255:0] rotated;
  logic low_any;
  logic high_any;

  // Open word
  logic open_valid;
  logic [CTX_W-1:0] open_ctx;
  logic [WORD_W-1:0] open_word;
  logic [255:0] open_data;
  logic [31:0] open_mask;
  logic open_left;
  logic open_right;
  logic open_ended;
  logic open_final;
  logic open_match;
  logic [255:0] joined_data;
  logic [31:0] joined_mask;
  logic joined_left;
  logic flush_open;
  logic close_low;
  logic open_next_valid;
  logic open_load;
  logic open_clk;

  // Queue pushes, at most two a cycle
  logic [1:0] push_valid;
  logic [1:0][CTX_W-1:0] push_ctx;
  logic [1:0][WORD_W-1:0] push_word;
  logic [1:0][255:0] push_data;
  logic [1:0][31:0] push_mask;
  logic [1:0] push_read;

  // Write queue
  logic [QUEUE-1:0] queue_valid;
  logic [QUEUE-1:0][CTX_W-1:0] queue_ctx;
  logic [QUEUE-1:0][WORD_W-1:0] queue_word;
  logic [QUEUE-1:0][MACRO_W-1:0] queue_macro;
  logic [QUEUE-1:0][255:0] queue_data;
  logic [QUEUE-1:0][31:0] queue_mask;
  logic [QUEUE-1:0] queue_read;
  logic [QUEUE-1:0] queue_sent;
  logic [QUEUE-1:0] queue_clk;
  logic [QUEUE-1:0] queue_enable;
  logic [QUEUE-1:0][1:0] coalesce;
  logic [1:0] coalesced;
  logic [1:0][QUEUE-1:0] allocate;
  logic [QUEUE-1:0] returned;
  logic [FREE_W-1:0] free_count;

  // Bank requests, one merge read per macro parity
  logic [1:0][QUEUE-1:0] read_candidate;
  logic [1:0][QUEUE-1:0] read_pick;
  logic [QUEUE-1:0][QUEUE-1:0] same_macro;
  logic [1:0][QUEUE-1:0] read_blocked;
  logic [1:0][QUEUE-1:0] write_candidate;
  logic [1:0][QUEUE-1:0] write_pick;
  logic [QUEUE-1:0] written;
  logic [1:0] read_next;
  logic [1:0][CTX_W-1:0] read_ctx;
  logic [1:0][WORD_W-1:0] read_word;
  logic [1:0] write_next;
  logic [1:0][CTX_W-1:0] write_ctx;
  logic [1:0][WORD_W-1:0] write_word;
  logic [1:0][255:0] write_data;
  logic [1:0] write_clk;
  logic [BANK_READ_LATENCY:0][QUEUE-1:0] read_pipe;

  // Walk requests, in completion order. A completing word that needs a merge read holds its
  // request for BANK_READ_LATENCY + 6 cycles from its segment's take, against two cycles allowed
  // for a single-beat packet, so five entries keep up and eight cover a read that waits its turn.
  localparam int WALKS = 8;
  localparam int WALK_W = $clog2(WALKS);
  logic walk_push;
  logic walk_pop;
  logic [WALKS-1:0][CTX_W-1:0] walk_pending_ctx;
  logic [WALKS-1:0][11:0] walk_pending_len;
  logic [WALKS-1:0] walk_pending_cut;
  logic [WALK_W-1:0] walk_head;
  logic [WALK_W-1:0] walk_tail;
  logic [WALK_W:0] walk_count;
  logic [CTX_W-1:0] walk_head_ctx;
  logic walk_head_cut;
  logic walk_blocked;

  // Rotate bytes to their word offsets, each 32 bits by their own copy of the shift
  assign take = seg_valid && seg_ready;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      rotated[32*g +: 32] = 32'(({seg_data, seg_data} >> {seg_shift[g], 3'b000}) >> (32 * g));
    end
  end

  assign low_any = seg_low_mask != '0;
  assign high_any = seg_high_mask != '0;

  // Join the open word
  assign open_match = open_valid && (open_ctx == seg_ctx) && (open_word == seg_word);

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      joined_data[8*b +: 8] = seg_low_mask[b] ? rotated[8*b +: 8] : open_data[8*b +: 8];
    end
  end

  assign joined_mask = seg_low_mask | (open_match ? open_mask : '0);
  assign joined_left = (open_match && open_left) || (seg_first && seg_left_held);

  // Flush the open word when a segment starts another word, or when its record ended and no
  // segment is waiting, since a contiguous fragment of the same context merges here without a read
  always_comb begin
    if (open_load) begin
      flush_open = open_valid && !open_match;
    end else begin
      flush_open = open_valid && open_ended && (open_final || !seg_pending) && (free_count != '0);
    end
  end

  // Close the first word once full
  assign close_low = open_load && (high_any || (joined_mask == '1));
  assign open_next_valid = open_load ? (high_any || (joined_mask != '1)) : (open_valid && !flush_open);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= open_next_valid;
    end
  end

  assign open_load = take && low_any;

  hre_clock_gate u_open_gate (
    .clk        (core_clk),
    .enable     (open_load),
    .test_enable(scan_en),
    .gated_clk  (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_ctx <= seg_ctx;
    if (high_any) begin
      open_word <= seg_word + 1'b1;
      open_data <= rotated;
      open_mask <= seg_high_mask;
      open_left <= 1'b0;
    end else begin
      open_word <= seg_word;
      open_data <= joined_data;
      open_mask <= joined_mask;
      open_left <= joined_left;
    end
  end

  always_ff @(posedge core_clk) begin
    if (open_load) begin
      open_ended <= seg_last || seg_cut;
      open_final <= seg_complete;
      open_right <= (seg_last || seg_cut) && seg_right_held;
    end else if (take && (seg_last || seg_cut) && open_valid && (open_ctx == seg_ctx)) begin
      open_ended <= 1'b1;
      open_final <= seg_complete;
      open_right <= seg_right_held;
    end
  end

  // Queue the words, a partial one with a read when held bytes sit beside it
  always_comb begin
    push_valid[0] = flush_open;
    push_ctx[0] = open_ctx;
    push_word[0] = open_word;
    push_data[0] = open_data;
    push_mask[0] = open_mask;
    push_read[0] = (open_left || open_right) && (open_mask != '1);
    push_valid[1] = close_low;
    push_ctx[1] = seg_ctx;
    push_word[1] = seg_word;
    push_data[1] = joined_data;
    push_mask[1] = joined_mask;
    push_read[1] = joined_left && (joined_mask != '1);
  end

  // Merge into a queued write of the same word, so that no read can pass it, else take a free entry.
  // An entry that takes a merge waits a cycle for its write.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < QUEUE; e++) begin
        coalesce[e][p] = push_valid[p] && queue_valid[e] && (queue_ctx[e] == push_ctx[p]) && (queue_word[e] == push_word[p]);
      end
      coalesced[p] = 1'b0;
      for (int e = 0; e < QUEUE; e++) begin
        coalesced[p] = coalesced[p] || coalesce[e][p];
      end
    end
  end

  always_comb begin
    logic [QUEUE-1:0] open_entries;
    allocate = '0;
    open_entries = ~queue_valid;
    for (int p = 0; p < 2; p++) begin
      for (int e = QUEUE - 1; e >= 0; e--) begin
        if (push_valid[p] && !coalesced[p] && open_entries[e]) begin
          allocate[p] = QUEUE'(1) << e;
        end
      end
      open_entries = open_entries & ~allocate[p];
    end
  end

  // Take the merge read data from the path of the entry's macro parity
  always_comb begin
    for (int e = 0; e < QUEUE; e++) begin
      returned[e] = mrd_data_valid[queue_macro[e][0]] && read_pipe[BANK_READ_LATENCY][e];
      queue_enable[e] = allocate[0][e] || allocate[1][e] || coalesce[e][0] || coalesce[e][1] || returned[e];
    end
  end

  for (genvar e = 0; e < QUEUE; e++) begin : entry
    hre_clock_gate u_entry_gate (
      .clk        (core_clk),
      .enable     (queue_enable[e]),
      .test_enable(scan_en),
      .gated_clk  (queue_clk[e])
    );

    logic [CTX_W-1:0] ctx;
    logic [WORD_W-1:0] word;
    logic [MACRO_W-1:0] macro;
    logic [255:0] data;
    logic [31:0] mask;
    logic [255:0] read_data;

    assign read_data = macro[0] ? mrd_data[1] : mrd_data[0];

    always_ff @(posedge queue_clk[e]) begin
      if (allocate[0][e] || allocate[1][e]) begin
        ctx <= allocate[0][e] ? push_ctx[0] : push_ctx[1];
        word <= allocate[0][e] ? push_word[0] : push_word[1];
        macro <= allocate[0][e] ? bank_macro(push_ctx[0], push_word[0]) : bank_macro(push_ctx[1], push_word[1]);
        data <= allocate[0][e] ? push_data[0] : push_data[1];
        mask <= allocate[0][e] ? push_mask[0] : push_mask[1];
      end else begin
        for (int b = 0; b < 32; b++) begin
          if (coalesce[e][0] && push_mask[0][b]) begin
            data[8*b +: 8] <= push_data[0][8*b +: 8];
          end else if (coalesce[e][1] && push_mask[1][b]) begin
            data[8*b +: 8] <= push_data[1][8*b +: 8];
          end else if (returned[e] && !mask[b]) begin
            data[8*b +: 8] <= read_data[8*b +: 8];
          end
        end
        mask <= mask | (coalesce[e][0] ? push_mask[0] : '0) | (coalesce[e][1] ? push_mask[1] : '0);
      end
    end

    assign queue_ctx[e] = ctx;
    assign queue_word[e] = word;
    assign queue_macro[e] = macro;
    assign queue_data[e] = data;
    assign queue_mask[e] = mask;
  end

  // Check that a word is held by one entry at most, so that the merge read of a queued word serves
  // the entry that holds its queued bytes
  for (genvar e = 0; e < QUEUE; e++) begin : unique_check
    for (genvar f = e + 1; f < QUEUE; f++) begin : pair
      assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n)
                       !(queue_valid[e] && queue_valid[f] && (queue_ctx[e] == queue_ctx[f]) && (queue_word[e] == queue_word[f])));
    end
  end

  // Track each entry's state
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      queue_valid <= '0;
      queue_read <= '0;
      queue_sent <= '0;
      read_pipe <= '0;
    end else begin
      for (int e = 0; e < QUEUE; e++) begin
        if (allocate[0][e]) begin
          queue_valid[e] <= 1'b1;
          queue_read[e] <= push_read[0];
          queue_sent[e] <= 1'b0;
        end else if (allocate[1][e]) begin
          queue_valid[e] <= 1'b1;
          queue_read[e] <= push_read[1];
          queue_sent[e] <= 1'b0;
        end else begin
          if (written[e]) begin
            queue_valid[e] <= 1'b0;
          end
          if (returned[e]) begin
            queue_read[e] <= 1'b0;
            queue_sent[e] <= 1'b0;
          end else if (coalesce[e][0] || coalesce[e][1]) begin
            queue_read[e] <= (queue_read[e] || (coalesce[e][0] && push_read[0]) || (coalesce[e][1] && push_read[1]))
                             && ((queue_mask[e] | (coalesce[e][0] ? push_mask[0] : '0) | (coalesce[e][1] ? push_mask[1] : '0)) != '1);
          end
          if (read_pick[0][e] || read_pick[1][e]) begin
            queue_sent[e] <= 1'b1;
          end
        end
      end
      read_pipe <= {read_pipe[BANK_READ_LATENCY-1:0], read_pick[0] | read_pick[1]};
    end
  end

  // Pick one merge read per path, by macro parity, then one write per lane to a macro other than
  // the read of its parity
  always_comb begin
    for (int path = 0; path < 2; path++) begin
      for (int e = 0; e < QUEUE; e++) begin
        read_candidate[path][e] = queue_valid[e] && queue_read[e] && !queue_sent[e] && (queue_macro[e][0] == path[0]);
      end
      read_pick[path] = '0;
      for (int e = QUEUE - 1; e >= 0; e--) begin
        if (read_candidate[path][e]) begin
          read_pick[path] = QUEUE'(1) << e;
        end
      end
      read_ctx[path] = '0;
      read_word[path] = '0;
      for (int e = 0; e < QUEUE; e++) begin
        read_ctx[path] = read_ctx[path] | ({CTX_W{read_pick[path][e]}} & queue_ctx[e]);
        read_word[path] = read_word[path] | ({WORD_W{read_pick[path][e]}} & queue_word[e]);
      end
      read_next[path] = read_pick[path] != '0;
    end
  end

  // Compare the entries' macros from their registers, so that the write pick waits on the read pick
  // through one AND-OR and not through a macro mux and a compare
  always_comb begin
    for (int e = 0; e < QUEUE; e++) begin
      for (int f = 0; f < QUEUE; f++) begin
        same_macro[e][f] = queue_macro[e] == queue_macro[f];
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int e = 0; e < QUEUE; e++) begin
        read_blocked[lane][e] = (read_pick[lane] & same_macro[e]) != '0;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int e = 0; e < QUEUE; e++) begin
        write_candidate[lane][e] = queue_valid[e] && !queue_read[e] && !queue_sent[e] && (queue_macro[e][0] == lane[0])
                                   && !coalesce[e][0] && !coalesce[e][1] && !read_blocked[lane][e];
      end
      write_pick[lane] = '0;
      for (int e = QUEUE - 1; e >= 0; e--) begin
        if (write_candidate[lane][e]) begin
          write_pick[lane] = QUEUE'(1) << e;
        end
      end
      write_next[lane] = write_pick[lane] != '0;
      write_ctx[lane] = '0;
      write_word[lane] = '0;
      write_data[lane] = '0;
      for (int e = 0; e < QUEUE; e++) begin
        write_ctx[lane] = write_ctx[lane] | ({CTX_W{write_pick[lane][e]}} & queue_ctx[e]);
        write_word[lane] = write_word[lane] | ({WORD_W{write_pick[lane][e]}} & queue_word[e]);
        write_data[lane] = write_data[lane] | ({256{write_pick[lane][e]}} & queue_data[e]);
      end
    end
    written = write_pick[0] | write_pick[1];
  end

  // Register the bank requests
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mrd_valid <= 1'b0;
      wr_valid <= '0;
    end else begin
      mrd_valid <= read_next;
      wr_valid <= write_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int path = 0; path < 2; path++) begin
      if (read_next[path]) begin
        mrd_ctx[path] <= read_ctx[path];
        mrd_word[path] <= read_word[path];
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : request
    hre_clock_gate u_write_gate (
      .clk        (core_clk),
      .enable     (write_next[lane]),
      .test_enable(scan_en),
      .gated_clk  (write_clk[lane])
    );

    logic [CTX_W-1:0] ctx;
    logic [WORD_W-1:0] word;
    logic [255:0] data;

    always_ff @(posedge write_clk[lane]) begin
      ctx <= write_ctx[lane];
      word <= write_word[lane];
      data <= write_data[lane];
    end

    assign wr_ctx[lane] = ctx;
    assign wr_word[lane] = word;
    assign wr_data[lane] = data;
  end

  // Count free entries
  always_comb begin
    free_count = '0;
    for (int e = 0; e < QUEUE; e++) begin
      free_count = free_count + FREE_W'(!queue_valid[e]);
    end
  end

  assign seg_ready = (free_count >= FREE_W'(2)) && (walk_count != (WALK_W + 1)'(WALKS));

  // Hold a walk request until its message's last word write was presented. Intake goes on
  // meanwhile, because a packet of one short whole message would otherwise miss the allowance.
  assign walk_push = take && seg_complete && (seg_last || seg_cut);
  assign walk_head_ctx = walk_pending_ctx[walk_head];
  assign walk_head_cut = walk_pending_cut[walk_head];

  always_comb begin
    walk_blocked = open_valid && (open_ctx == walk_head_ctx);
    for (int e = 0; e < QUEUE; e++) begin
      walk_blocked = walk_blocked || (queue_valid[e] && (queue_ctx[e] == walk_head_ctx));
    end
  end

  assign walk_pop = (walk_count != '0) && (walk_head_cut || !walk_blocked);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      walk_head <= '0;
      walk_tail <= '0;
      walk_count <= '0;
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= walk_pop;
      if (walk_push) begin
        walk_tail <= walk_tail + 1'b1;
      end
      if (walk_pop) begin
        walk_head <= walk_head + 1'b1;
      end
      walk_count <= walk_count + (WALK_W + 1)'(walk_push) - (WALK_W + 1)'(walk_pop);
    end
  end

  // Check that a cut request at the head leaves at once, since no write of its record will come
  assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n) (walk_count != '0) && walk_head_cut |-> walk_pop);

  always_ff @(posedge core_clk) begin
    if (walk_push) begin
      walk_pending_ctx[walk_tail] <= seg_ctx;
      walk_pending_len[walk_tail] <= seg_msg_len;
      walk_pending_cut[walk_tail] <= seg_cut;
    end
    if (walk_pop) begin
      walk_ctx <= walk_head_ctx;
      walk_len <= walk_pending_len[walk_head];
      walk_cut <= walk_head_cut;
    end
  end

endmodule

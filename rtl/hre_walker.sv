// Extension walker
module hre_walker
  import hre_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  // Reset pin, for the checks only: it holds them off for the first two edges, in which the
  // reset synchronizer still passes its start state
  input  logic core_rst_n,
  input  logic test_enable,

  input  logic walk_valid,
  input  logic [CTX_W-1:0] walk_ctx,
  input  logic [LEN_W-1:0] walk_len,
  input  logic walk_cut,

  input  logic [7:0] name_limit,

  output logic read_valid,
  output logic [CTX_W-1:0] read_ctx,
  output logic [WORD_W-1:0] read_word,
  input  logic read_ready,
  input  logic [255:0] read_data,
  input  logic read_data_valid,

  output logic name_valid,
  output logic [63:0] name_data,
  input  logic name_ready,

  output logic desc_valid,
  output logic [CTX_W-1:0] desc_ctx,
  output logic [7:0] desc_length,
  output logic [1:0] desc_status,
  input  logic desc_ready
);

  localparam int QUEUE = CONTEXTS;
  localparam int QUEUE_W = $clog2(QUEUE);
  localparam int SUM_W = 18;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    EXEC,
    COPY,
    DESCRIBE
  } phase_t;

  typedef enum logic [2:0] {
    SESSION,
    COOKIE,
    SUITES,
    COMPRESSION,
    EXTENSIONS,
    EXTENSION,
    SERVER_NAME
  } step_t;

  // Walk queue
  logic [QUEUE-1:0][CTX_W-1:0] queue_ctx;
  logic [QUEUE-1:0][LEN_W-1:0] queue_len;
  logic [QUEUE-1:0] queue_cut;
  logic [QUEUE_W-1:0] queue_head;
  logic [QUEUE_W-1:0] queue_tail;
  logic [QUEUE_W:0] queue_count;
  logic [QUEUE_W:0] queue_count_kept;
  logic [QUEUE_W:0] queue_count_popped;
  logic queue_pop;

  // Walk state
  phase_t phase;
  step_t step;
  logic [CTX_W-1:0] job_ctx;
  logic [LEN_W-1:0] job_len;
  logic [WORD_W-1:0] last_word;
  logic [LEN_W-1:0] position;
  logic [LEN_W-1:0] extensions_end;
  logic [LEN_W-1:0] extension_end;
  logic [7:0] copy_left;
  logic [7:0] copy_length;
  logic [1:0] status;
  logic [39:0] field;

  // Word window and reads in flight
  logic [WORD_W-1:0] window_base;
  logic window_valid_low;
  logic window_valid_high;
  logic [255:0] window_low;
  logic [255:0] window_high;
  logic [BANK_READ_LATENCY-1:0] flight_valid;
  logic [BANK_READ_LATENCY-1:0][WORD_W-1:0] flight_word;

  // Step decode
  logic [LEN_W-1:0] message_left;
  logic [LEN_W-1:0] bound;
  logic [LEN_W:0] field_end;
  logic [2:0] field_size;
  logic field_outside;
  logic block_over;
  logic finish;
  logic [3:0] wanted;
  logic [3:0] wanted_cap;
  logic [5:0] word_room;
  logic wants_high;
  logic [WORD_W-1:0] position_word;
  logic window_hit;
  logic rebase;
  logic [WORD_W-1:0] next_base;
  logic shift;
  logic [63:0] extracted;

  // Reads
  logic [WORD_W-1:0] high_word;
  logic high_in_message;
  logic low_valid_next;
  logic high_valid_next;
  logic low_pending;
  logic high_pending;
  logic reading;
  logic read_next;
  logic want_low;
  logic want_high;
  logic read_taken;
  logic arriving;
  logic arrive_low;
  logic arrive_high;
  logic [WORD_W-1:0] arrive_word;
  logic load_low;
  logic load_high;
  logic low_clk;
  logic high_clk;

  // Execute
  logic [15:0] value_short;
  logic [7:0] value_byte;
  logic [SUM_W-1:0] skip_byte;
  logic [SUM_W-1:0] skip_short;
  logic [SUM_W-1:0] skip_extension;
  logic [SUM_W-1:0] name_reach;
  logic [LEN_W-1:0] entry_left;
  logic [15:0] name_size;
  logic name_truncated;
  logic [7:0] name_copy;

  // Copy
  logic copy_step;
  logic field_clk;
  logic name_clk;
  logic load_field;

  // Next state
  phase_t phase_next;
  step_t step_next;
  logic name_valid_next;
  logic desc_valid_next;
  logic [CTX_W-1:0] job_ctx_next;
  logic [LEN_W-1:0] job_len_next;
  logic [WORD_W-1:0] last_word_next;
  logic [LEN_W-1:0] position_next;
  logic [LEN_W-1:0] extensions_end_next;
  logic [LEN_W-1:0] extension_end_next;
  logic [7:0] copy_left_next;
  logic [7:0] copy_length_next;
  logic [1:0] status_next;
  logic [CTX_W-1:0] desc_ctx_next;
  logic [7:0] desc_length_next;
  logic [1:0] desc_status_next;

  // Store each finished message in the walk queue
  for (genvar i = 0; i < QUEUE; i++) begin : entry
    logic entry_clk;
    logic [CTX_W-1:0] stored_ctx;
    logic [LEN_W-1:0] stored_len;
    logic stored_cut;

    hre_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (walk_valid && queue_tail == QUEUE_W'(i)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_ctx <= walk_ctx;
      stored_len <= walk_len;
      stored_cut <= walk_cut;
    end

    assign queue_ctx[i] = stored_ctx;
    assign queue_len[i] = stored_len;
    assign queue_cut[i] = stored_cut;
  end

  // Start a walk when the queue has one and no read is in flight
  assign queue_pop = phase == IDLE && queue_count != '0 && flight_valid == '0 && !read_valid;
  assign queue_count_kept = queue_count + (QUEUE_W + 1)'(walk_valid);
  assign queue_count_popped = queue_count_kept - 1'b1;

  // Next queue index. A queue whose size is not a power of two wraps at its last entry; at
  // the design's 64 contexts the index simply counts on.
  function automatic logic [QUEUE_W-1:0] queue_next(input logic [QUEUE_W-1:0] index);
    if (QUEUE != (1 << QUEUE_W) && index == QUEUE_W'(QUEUE - 1))
      return '0;
    return index + 1'b1;
  endfunction

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (walk_valid) begin
        queue_tail <= queue_next(queue_tail);
      end
      if (queue_pop) begin
        queue_head <= queue_next(queue_head);
      end
      queue_count <= queue_pop ? queue_count_popped : queue_count_kept;
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n) walk_valid |-> queue_count != (QUEUE_W + 1)'(QUEUE));

  // Find the size and bound of the field at the position
  assign message_left = job_len - position;

  always_comb begin
    bound = job_len;
    field_size = 3'd1;
    block_over = 1'b0;
    case (step)
      SUITES: begin
        field_size = 3'd2;
      end
      EXTENSIONS: begin
        field_size = 3'd2;
        block_over = message_left == '0;
      end
      EXTENSION: begin
        bound = extensions_end;
        field_size = 3'd4;
        block_over = extensions_end == position;
      end
      SERVER_NAME: begin
        bound = extension_end;
        field_size = 3'd2;
      end
      default: begin
      end
    endcase
  end

  // Compare with a spare bit, because the first position (34) can lie past a short message
  assign field_end = {1'b0, position} + (LEN_W + 1)'(field_size);
  assign field_outside = field_end > {1'b0, bound};

  // Take at most five parse bytes or eight name bytes, none past the message
  assign wanted_cap = phase == COPY ? 4'd8 : 4'd5;

  always_comb begin
    if (phase == COPY) begin
      wanted = copy_left < 8'(wanted_cap) ? copy_left[3:0] : wanted_cap;
    end else begin
      wanted = message_left < LEN_W'(wanted_cap) ? message_left[3:0] : wanted_cap;
    end
  end

  // Need the high word when the wanted bytes cross the word end, found without the byte count
  assign word_room = 6'd32 - {1'b0, position[4:0]};
  assign wants_high = phase == COPY ? position[4:0] >= 5'd25 && copy_left > 8'(word_room) : position[4:0] >= 5'd28 && position_word != last_word;
  assign position_word = position[10:5];
  assign window_hit = window_valid_low && window_base == position_word && (window_valid_high || !wants_high);

  // Move the window to the word of the position when it misses, but not while a word arrives
  assign finish = phase == FETCH && (field_outside || block_over);
  assign rebase = (phase == FETCH || phase == COPY) && !window_hit && window_base != position_word && !arriving;
  assign next_base = rebase ? position_word : window_base;
  assign shift = rebase && position_word == window_base + 1'b1;

  // Pick the field bytes and clear those past the wanted count
  always_comb begin
    logic [511:0] window;
    window = {window_high, window_low};
    extracted = window[{1'b0, position[4:0], 3'b000} +: 64];
    for (int b = 0; b < 8; b++) begin
      if (4'(b) >= wanted) begin
        extracted[b * 8 +: 8] = 8'h00;
      end
    end
  end

  // Choose the read of the next cycle from the window as it will be then, the low word first
  assign high_word = next_base + 1'b1;
  assign high_in_message = next_base != last_word;
  always_comb begin
    low_pending = read_valid && read_word == next_base;
    high_pending = read_valid && read_word == high_word;
    for (int k = 0; k < BANK_READ_LATENCY - 1; k++) begin
      low_pending = low_pending || (flight_valid[k] && flight_word[k] == next_base);
      high_pending = high_pending || (flight_valid[k] && flight_word[k] == high_word);
    end
  end
  assign want_low = !low_valid_next && !low_pending;
  assign want_high = !high_valid_next && !high_pending && high_in_message;
  assign reading = phase == FETCH || phase == EXEC || phase == COPY;
  assign read_next = reading && !finish && (want_low || want_high);
  assign read_taken = read_valid && read_ready;

  // Hold the read request in flops, because it fans out to every buffer macro
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
    end else if (!reading) begin
      read_valid <= 1'b0;
    end else if (!read_valid || read_taken) begin
      read_valid <= read_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_valid || read_taken) begin
      read_word <= want_low ? next_base : high_word;
    end
  end

  assign read_ctx = job_ctx;

  assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n) read_valid |-> read_word <= last_word);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[BANK_READ_LATENCY-2:0], read_taken};
    end
  end

  always_ff @(posedge core_clk) begin
    flight_word <= {flight_word[BANK_READ_LATENCY-2:0], read_word};
  end

  // Place arriving words by the window base, which holds still in that cycle
  assign arriving = read_data_valid && flight_valid[BANK_READ_LATENCY-1];
  assign arrive_word = flight_word[BANK_READ_LATENCY-1];
  assign arrive_low = arriving && arrive_word == window_base;
  assign arrive_high = arriving && arrive_word == window_base + 1'b1;
  assign load_low = arrive_low || (shift && window_valid_high);
  assign load_high = arrive_high;
  assign low_valid_next = arrive_low || (shift ? window_valid_high : (!rebase && window_valid_low));
  assign high_valid_next = arrive_high || (!rebase && window_valid_high);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      window_base <= '0;
      window_valid_low <= 1'b0;
      window_valid_high <= 1'b0;
    end else if (queue_pop) begin
      window_base <= '0;
      window_valid_low <= 1'b0;
      window_valid_high <= 1'b0;
    end else begin
      window_base <= next_base;
      window_valid_low <= low_valid_next;
      window_valid_high <= high_valid_next;
    end
  end

  hre_clock_gate u_low_gate (
    .clk        (core_clk),
    .enable     (load_low),
    .test_enable(test_enable),
    .gated_clk  (low_clk)
  );

  hre_clock_gate u_high_gate (
    .clk        (core_clk),
    .enable     (load_high),
    .test_enable(test_enable),
    .gated_clk  (high_clk)
  );

  always_ff @(posedge low_clk) begin
    window_low <= arriving ? read_data : window_high;
  end

  always_ff @(posedge high_clk) begin
    window_high <= read_data;
  end

  // Decode the field of the step
  assign value_byte = field[7:0];
  assign value_short = {field[7:0], field[15:8]};
  assign skip_byte = SUM_W'(position) + SUM_W'(value_byte) + SUM_W'(1);
  assign skip_short = SUM_W'(position) + SUM_W'(value_short) + SUM_W'(2);
  assign skip_extension = SUM_W'(position) + SUM_W'({field[23:16], field[31:24]}) + SUM_W'(4);
  assign entry_left = extension_end - position;
  assign name_size = {field[31:24], field[39:32]};
  assign name_reach = SUM_W'(name_size) + SUM_W'(5);
  assign name_truncated = name_size > 16'(name_limit);
  assign name_copy = name_truncated ? name_limit : name_size[7:0];

  // Copy a name word when the window holds it and the output is free
  assign copy_step = phase == COPY && window_hit && (!name_valid || name_ready);
  assign load_field = phase == FETCH && window_hit;

  hre_clock_gate u_field_gate (
    .clk        (core_clk),
    .enable     (load_field),
    .test_enable(test_enable),
    .gated_clk  (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field <= extracted[39:0];
  end

  hre_clock_gate u_name_gate (
    .clk        (core_clk),
    .enable     (copy_step),
    .test_enable(test_enable),
    .gated_clk  (name_clk)
  );

  always_ff @(posedge name_clk) begin
    name_data <= extracted;
  end

  // Walk the message
  always_comb begin
    phase_next = phase;
    step_next = step;
    name_valid_next = name_valid && !name_ready;
    desc_valid_next = desc_valid && !desc_ready;
    job_ctx_next = job_ctx;
    job_len_next = job_len;
    last_word_next = last_word;
    position_next = position;
    extensions_end_next = extensions_end;
    extension_end_next = extension_end;
    copy_left_next = copy_left;
    copy_length_next = copy_length;
    status_next = status;
    desc_ctx_next = desc_ctx;
    desc_length_next = desc_length;
    desc_status_next = desc_status;

    case (phase)
      IDLE: begin
        if (queue_pop) begin
          job_ctx_next = queue_ctx[queue_head];
          job_len_next = queue_len[queue_head];
          last_word_next = WORD_W'((queue_len[queue_head] - 1'b1) >> 5);
          position_next = LEN_W'(34);
          step_next = SESSION;
          status_next = SNI_ERROR;
          copy_length_next = '0;
          phase_next = queue_cut[queue_head] ? DESCRIBE : FETCH;
        end
      end

      FETCH: begin
        if (block_over) begin
          status_next = SNI_NONE;
          phase_next = DESCRIBE;
        end else if (field_outside) begin
          status_next = SNI_ERROR;
          phase_next = DESCRIBE;
        end else if (window_hit) begin
          phase_next = EXEC;
        end
      end

      EXEC: begin
        phase_next = FETCH;
        case (step)
          SESSION, COOKIE, COMPRESSION: begin
            position_next = LEN_W'(skip_byte);
            step_next = step_t'(step + 1'b1);
            if (skip_byte > SUM_W'(job_len)) begin
              phase_next = DESCRIBE;
            end
          end

          SUITES: begin
            position_next = LEN_W'(skip_short);
            step_next = COMPRESSION;
            if (skip_short > SUM_W'(job_len)) begin
              phase_next = DESCRIBE;
            end
          end

          EXTENSIONS: begin
            extensions_end_next = LEN_W'(skip_short);
            position_next = position + LEN_W'(2);
            step_next = EXTENSION;
            if (skip_short > SUM_W'(job_len)) begin
              phase_next = DESCRIBE;
            end else if (value_short == '0) begin
              status_next = SNI_NONE;
              phase_next = DESCRIBE;
            end
          end

          EXTENSION: begin
            if (skip_extension > SUM_W'(extensions_end)) begin
              phase_next = DESCRIBE;
            end else if (value_short == '0) begin
              extension_end_next = LEN_W'(skip_extension);
              position_next = position + LEN_W'(4);
              step_next = SERVER_NAME;
            end else begin
              position_next = LEN_W'(skip_extension);
            end
          end

          default: begin
            position_next = position + LEN_W'(5);
            copy_left_next = name_copy;
            copy_length_next = name_copy;
            phase_next = DESCRIBE;
            if (SUM_W'(value_short) + SUM_W'(2) > SUM_W'(entry_left)) begin
              status_next = SNI_ERROR;
            end else if (entry_left < LEN_W'(3)) begin
              status_next = SNI_ERROR;
            end else if (field[23:16] != 8'h00) begin
              status_next = SNI_NONE;
            end else if (name_size == '0) begin
              status_next = SNI_ERROR;
            end else if (name_reach > SUM_W'(entry_left)) begin
              status_next = SNI_ERROR;
            end else begin
              status_next = name_truncated ? SNI_TRUNCATED : SNI_FOUND;
              if (name_copy != '0) begin
                phase_next = COPY;
              end
            end
          end
        endcase
      end

      COPY: begin
        if (copy_step) begin
          name_valid_next = 1'b1;
          position_next = position + LEN_W'(8);
          copy_left_next = copy_left - 8'd8;
          if (copy_left <= 8'd8) begin
            phase_next = DESCRIBE;
          end
        end
      end

      default: begin
        if (!desc_valid) begin
          desc_valid_next = 1'b1;
          desc_ctx_next = job_ctx;
          desc_length_next = status == SNI_FOUND || status == SNI_TRUNCATED ? copy_length : '0;
          desc_status_next = status;
        end else if (desc_ready) begin
          phase_next = IDLE;
        end
      end
    endcase
  end

  // Reset the control state only
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      phase <= IDLE;
      step <= SESSION;
      name_valid <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      phase <= phase_next;
      step <= step_next;
      name_valid <= name_valid_next;
      desc_valid <= desc_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    job_ctx <= job_ctx_next;
    job_len <= job_len_next;
    last_word <= last_word_next;
    position <= position_next;
    extensions_end <= extensions_end_next;
    extension_end <= extension_end_next;
    copy_left <= copy_left_next;
    copy_length <= copy_length_next;
    status <= status_next;
    desc_ctx <= desc_ctx_next;
    desc_length <= desc_length_next;
    desc_status <= desc_status_next;
  end

endmodule

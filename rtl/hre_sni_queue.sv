// Server name queue and output slice
module hre_sni_queue
  import hre_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic test_enable,

  input  logic name_valid,
  input  logic [63:0] name_data,
  output logic name_ready,

  input  logic desc_valid,
  input  logic [CTX_W-1:0] desc_ctx,
  input  logic [7:0] desc_length,
  input  logic [1:0] desc_status,
  output logic desc_ready,

  output logic [63:0] sni_tdata,
  output logic [7:0] sni_tkeep,
  output logic sni_tlast,
  output logic [CTX_W-1:0] sni_tid,
  output logic [1:0] sni_tuser,
  output logic sni_tvalid,
  input  logic sni_tready,

  output logic name_event,
  output logic release_valid,
  output logic [CTX_W-1:0] release_ctx
);

  localparam int WORDS_HELD = 256;
  localparam int DESCRIPTORS = 16;
  localparam int DESC_W = $clog2(DESCRIPTORS);
  localparam int STAGED = 3;

  // Name store
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] held;
  logic [8:0] held_up;
  logic [8:0] held_down;
  logic read_want;
  logic read_turn;
  logic write_grant;
  logic read_grant;
  logic read_returning;
  logic [63:0] store_data;

  // Staged words
  logic [STAGED-1:0][63:0] staged_data;
  logic [63:0] staged_word;
  logic [1:0] staged_head;
  logic [1:0] staged_tail;
  logic [1:0] staged_count;
  logic staged_pop;
  logic staged_take;
  logic [1:0] staged_count_kept;
  logic [1:0] staged_count_taken;

  // Descriptors
  logic [DESCRIPTORS-1:0][CTX_W-1:0] queued_ctx;
  logic [DESCRIPTORS-1:0][7:0] queued_length;
  logic [DESCRIPTORS-1:0][1:0] queued_status;
  logic [DESCRIPTORS-1:0] queued_empty;
  logic [DESC_W-1:0] desc_head;
  logic [DESC_W-1:0] desc_tail;
  logic [DESC_W:0] desc_count;
  logic desc_push;
  logic desc_pop;
  logic desc_take;
  logic [DESC_W:0] desc_count_kept;
  logic [DESC_W:0] desc_count_taken;
  logic [CTX_W-1:0] head_ctx;
  logic [7:0] head_length;
  logic [1:0] head_status;
  logic head_empty;

  // Packet in progress
  logic sending;
  logic [7:0] bytes_left;
  logic [CTX_W-1:0] sending_ctx;
  logic [1:0] sending_status;

  // Next beat
  logic beat_valid;
  logic load;
  logic beat_ready;
  logic [7:0] beat_bytes;
  logic beat_empty;
  logic beat_last;
  logic [7:0] beat_keep;
  logic [CTX_W-1:0] beat_ctx;
  logic [1:0] beat_status;
  logic data_clk;

  // Count the held words from flops, so that the late grants only choose the result
  assign held_up = held + 9'd1;
  assign held_down = held - 9'd1;

  // Share the single port between name writes and prefetch reads, taking turns
  assign read_want = held != '0 && 3'(staged_count) + 3'(read_returning) < 3'(STAGED);
  assign name_ready = held != 9'(WORDS_HELD) && !(read_want && read_turn);
  assign write_grant = name_valid && name_ready;
  assign read_grant = read_want && !write_grant;

  hre_sram_256x64 u_store (
    .clk  (core_clk),
    .ce   (write_grant || read_grant),
    .we   (write_grant),
    .addr (write_grant ? write_pointer : read_pointer),
    .wdata(name_data),
    .rdata(store_data)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      held <= '0;
      read_turn <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      if (write_grant) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_grant) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write_grant) begin
        held <= held_up;
      end else if (read_grant) begin
        held <= held_down;
      end
      if (write_grant && read_want) begin
        read_turn <= 1'b1;
      end else if (read_grant) begin
        read_turn <= 1'b0;
      end
      read_returning <= read_grant;
    end
  end

  // Stage words read from the store, caught in the cycle after the read
  for (genvar i = 0; i < STAGED; i++) begin : stage
    logic stage_clk;
    logic [63:0] stored_data;

    hre_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (read_returning && staged_tail == 2'(i)),
      .test_enable(test_enable),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stored_data <= store_data;
    end

    assign staged_data[i] = stored_data;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      staged_head <= '0;
      staged_tail <= '0;
      staged_count <= '0;
    end else begin
      if (read_returning) begin
        staged_tail <= staged_tail == 2'(STAGED - 1) ? '0 : staged_tail + 1'b1;
      end
      if (staged_pop) begin
        staged_head <= staged_head == 2'(STAGED - 1) ? '0 : staged_head + 1'b1;
      end
      staged_count <= load ? staged_count_taken : staged_count_kept;
    end
  end

  // Queue the descriptors of finished walks
  assign desc_ready = desc_count != (DESC_W + 1)'(DESCRIPTORS);
  assign desc_push = desc_valid && desc_ready;

  for (genvar i = 0; i < DESCRIPTORS; i++) begin : descriptor
    logic descriptor_clk;
    logic [CTX_W-1:0] stored_ctx;
    logic [7:0] stored_length;
    logic [1:0] stored_status;
    logic stored_empty;

    hre_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (desc_push && desc_tail == DESC_W'(i)),
      .test_enable(test_enable),
      .gated_clk  (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      stored_ctx <= desc_ctx;
      stored_length <= desc_length;
      stored_status <= desc_status;
      stored_empty <= desc_length == '0;
    end

    assign queued_ctx[i] = stored_ctx;
    assign queued_length[i] = stored_length;
    assign queued_status[i] = stored_status;
    assign queued_empty[i] = stored_empty;
  end

  assign head_ctx = queued_ctx[desc_head];
  assign head_length = queued_length[desc_head];
  assign head_status = queued_status[desc_head];
  assign head_empty = queued_empty[desc_head];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      desc_head <= '0;
      desc_tail <= '0;
      desc_count <= '0;
    end else begin
      if (desc_push) begin
        desc_tail <= desc_tail + 1'b1;
      end
      if (desc_pop) begin
        desc_head <= desc_head + 1'b1;
      end
      desc_count <= load ? desc_count_taken : desc_count_kept;
    end
  end

  // Build the next beat from the packet in progress or the head descriptor
  always_comb begin
    if (sending) begin
      beat_bytes = bytes_left;
      beat_ctx = sending_ctx;
      beat_status = sending_status;
      beat_empty = 1'b0;
    end else begin
      beat_bytes = head_length;
      beat_ctx = head_ctx;
      beat_status = head_status;
      beat_empty = head_empty;
    end
    beat_last = beat_bytes <= 8'd8;
    beat_ready = (sending || desc_count != '0) && (beat_empty || staged_count != '0);
    for (int b = 0; b < 8; b++) begin
      beat_keep[b] = beat_bytes > 8'(b);
    end
  end

  // Load the output slice when it is empty or its beat is taken
  assign load = !beat_valid || sni_tready;
  assign staged_take = beat_ready && !beat_empty;
  assign desc_take = beat_ready && !sending;
  assign staged_pop = load && staged_take;
  assign desc_pop = load && desc_take;

  // Work out both counts ahead, so that the late sni_tready only selects one
  assign staged_count_kept = staged_count + 2'(read_returning);
  assign staged_count_taken = staged_count_kept - 2'(staged_take);
  assign desc_count_kept = desc_count + (DESC_W + 1)'(desc_push);
  assign desc_count_taken = desc_count_kept - (DESC_W + 1)'(desc_take);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sending <= 1'b0;
      beat_valid <= 1'b0;
    end else if (load) begin
      beat_valid <= beat_ready;
      if (beat_ready) begin
        sending <= !beat_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load && beat_ready) begin
      bytes_left <= beat_bytes - 8'd8;
      sending_ctx <= beat_ctx;
      sending_status <= beat_status;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sni_tkeep <= '0;
      sni_tlast <= 1'b0;
      sni_tid <= '0;
      sni_tuser <= '0;
    end else if (load && beat_ready) begin
      sni_tkeep <= beat_keep;
      sni_tlast <= beat_last;
      sni_tid <= beat_ctx;
      sni_tuser <= beat_status;
    end
  end

  // Hide the beat from the first reset cycle on, so that no beat is taken without its release
  assign sni_tvalid = beat_valid && !core_rst;

  // Send zero data on a beat without name bytes
  hre_clock_gate u_data_gate (
    .clk        (core_clk),
    .enable     (load && beat_ready),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  always_comb begin
    staged_word = staged_data[0];
    for (int i = 1; i < STAGED; i++) begin
      if (staged_head == 2'(i)) begin
        staged_word = staged_data[i];
      end
    end
  end

  always_ff @(posedge data_clk) begin
    sni_tdata <= beat_empty ? '0 : staged_word;
  end

  // Release the context one cycle after its last beat is taken
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      release_valid <= 1'b0;
      release_ctx <= '0;
    end else begin
      release_valid <= sni_tvalid && sni_tready && sni_tlast;
      release_ctx <= sni_tid;
    end
  end

  assign name_event = release_valid;

endmodule

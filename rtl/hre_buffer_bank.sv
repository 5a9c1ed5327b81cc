// Message buffer bank
module hre_buffer_bank
  import hre_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  // Reset pin, for the checks only: it holds them off for the first two edges, in which the
  // reset synchronizer still passes its start state
  input  logic core_rst_n,
  input  logic test_enable,

  input  logic [1:0] wr_valid,
  input  logic [1:0][CTX_W-1:0] wr_ctx,
  input  logic [1:0][WORD_W-1:0] wr_word,
  input  logic [1:0][255:0] wr_data,

  input  logic [1:0] mrd_valid,
  input  logic [1:0][CTX_W-1:0] mrd_ctx,
  input  logic [1:0][WORD_W-1:0] mrd_word,
  output logic [1:0][255:0] mrd_data,
  output logic [1:0] mrd_data_valid,

  input  logic walk_read_valid,
  input  logic [CTX_W-1:0] walk_read_ctx,
  input  logic [WORD_W-1:0] walk_read_word,
  output logic walk_read_ready,
  output logic [255:0] walk_read_data,
  output logic walk_read_data_valid
);

  localparam int MACRO_W = $clog2(MACROS);
  localparam int CHANNELS = 2 * (MACROS / 4) + ((MACROS % 4 >= 2) ? 2 : MACROS % 4);

  logic [1:0][MACRO_W-1:0] lane_macro;
  logic [1:0][7:0] lane_address;
  logic [1:0][MACRO_W-1:0] merge_macro;
  logic [MACRO_W-1:0] walk_macro;
  logic walk_path;
  logic [MACROS-1:0] write_hit;
  logic [MACROS-1:0] read_hit;
  logic [MACROS-1:0] merge_hit;
  logic [MACROS-1:0] walk_hit;
  logic walk_written;
  logic walk_taken;
  logic [1:0][7:0] read_address;
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  logic [MACROS-1:0][255:0] macro_data;
  logic [CHANNELS-1:0][255:0] channel_data;
  logic [1:0][255:0] bank_data;
  logic [1:0] read_clk;
  logic [1:0][255:0] read_data;
  logic [1:0][BANK_READ_LATENCY-1:0] merge_pipe;
  logic [1:0][BANK_READ_LATENCY-1:0] walk_pipe;

  // Map both write lanes and all three read requests to macros
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_macro[lane] = bank_macro(wr_ctx[lane], wr_word[lane]);
      lane_address[lane] = bank_address(wr_ctx[lane], wr_word[lane]);
    end
    for (int path = 0; path < 2; path++) begin
      merge_macro[path] = bank_macro(mrd_ctx[path], mrd_word[path]);
    end
    walk_macro = bank_macro(walk_read_ctx, walk_read_word);
  end

  assign walk_path = walk_macro[0];

  // Decode the writes, one macro per lane, and the reads, one macro per path
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      write_hit[m] = wr_valid[m % 2] && (lane_macro[m % 2] == MACRO_W'(m));
      merge_hit[m] = mrd_valid[m % 2] && (merge_macro[m % 2] == MACRO_W'(m));
      walk_hit[m] = walk_macro == MACRO_W'(m);
    end
  end

  // Grant the walker only when no merge read is issued on its path and its macro is not written
  assign walk_written = |(write_hit & walk_hit);
  assign walk_read_ready = !mrd_valid[walk_path] && !walk_written;
  assign walk_taken = walk_read_valid && walk_read_ready;

  // Select the one read of each path
  always_comb begin
    for (int path = 0; path < 2; path++) begin
      read_address[path] = mrd_valid[path] ? bank_address(mrd_ctx[path], mrd_word[path]) : bank_address(walk_read_ctx, walk_read_word);
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      read_hit[m] = mrd_valid[m % 2] ? merge_hit[m] : walk_taken && walk_hit[m];
    end
  end

  // Enable a macro only from reset-cleared request bits, and never while the reset is asserted,
  // so that no macro is enabled before the reset has cleared the requests.
  assign macro_write = core_rst ? '0 : write_hit;
  assign macro_enable = core_rst ? '0 : (write_hit | read_hit);

  // Instantiate the macros, lane parity by macro parity
  for (genvar m = 0; m < MACROS; m++) begin : macro
    hre_sram_256x256 u_sram (
      .clk  (core_clk),
      .ce   (macro_enable[m]),
      .we   (macro_write[m]),
      .addr (write_hit[m] ? lane_address[m % 2] : read_address[m % 2]),
      .wdata(wr_data[m % 2]),
      .rdata(macro_data[m])
    );
  end

  // Mux each channel, macros m and m + 2 facing each other, into a register at the channel mouth.
  // Each channel keeps its own copy of the read select. A channel that was not read loads zero,
  // once after its last read, so that the bank stage is a plain OR of the channels.
  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    localparam int NEAR = (c / 2) * 4 + c % 2;
    localparam int FAR = NEAR + 2;

    logic near_select;
    logic far_select;
    logic loaded;
    logic channel_clk;
    logic [255:0] data;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        near_select <= 1'b0;
        far_select <= 1'b0;
        loaded <= 1'b0;
      end else begin
        near_select <= read_hit[NEAR];
        far_select <= (FAR < MACROS) ? read_hit[FAR % MACROS] : 1'b0;
        loaded <= near_select || far_select;
      end
    end

    // Also clock the channel during reset, so that the cleared selects load zero. A reset between
    // a read and its zero load would otherwise leave that word in the OR of every later read.
    hre_clock_gate u_channel_gate (
      .clk        (core_clk),
      .enable     (near_select || far_select || loaded || core_rst),
      .test_enable(test_enable),
      .gated_clk  (channel_clk)
    );

    if (FAR >= MACROS) begin : single
      always_ff @(posedge channel_clk) begin
        data <= {256{near_select}} & macro_data[NEAR];
      end
    end else begin : pair
      always_ff @(posedge channel_clk) begin
        data <= ({256{near_select}} & macro_data[NEAR]) | ({256{far_select}} & macro_data[FAR]);
      end
    end

    assign channel_data[c] = data;
  end

  // Merge the channels of each parity, since channel c holds macros of parity c mod 2
  always_comb begin
    bank_data = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      bank_data[c % 2] = bank_data[c % 2] | channel_data[c];
    end
  end

  // Register each path's read data only in its data cycle
  for (genvar path = 0; path < 2; path++) begin : path_register
    logic [255:0] data;

    hre_clock_gate u_read_gate (
      .clk        (core_clk),
      .enable     (merge_pipe[path][BANK_READ_LATENCY-2] || walk_pipe[path][BANK_READ_LATENCY-2]),
      .test_enable(test_enable),
      .gated_clk  (read_clk[path])
    );

    always_ff @(posedge read_clk[path]) begin
      data <= bank_data[path];
    end

    assign read_data[path] = data;
  end

  // Track which requester owns each read in flight on each path
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      merge_pipe <= '0;
      walk_pipe <= '0;
    end else begin
      for (int path = 0; path < 2; path++) begin
        merge_pipe[path] <= {merge_pipe[path][BANK_READ_LATENCY-2:0], mrd_valid[path]};
        walk_pipe[path] <= {walk_pipe[path][BANK_READ_LATENCY-2:0], walk_taken && (walk_path == path[0])};
      end
    end
  end

  assign mrd_data = read_data;
  assign mrd_data_valid = {merge_pipe[1][BANK_READ_LATENCY-1], merge_pipe[0][BANK_READ_LATENCY-1]};
  assign walk_read_data = walk_pipe[1][BANK_READ_LATENCY-1] ? read_data[1] : read_data[0];
  assign walk_read_data_valid = walk_pipe[0][BANK_READ_LATENCY-1] || walk_pipe[1][BANK_READ_LATENCY-1];

  // Check the write unit's promises
  for (genvar lane = 0; lane < 2; lane++) begin : lane_check
    assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n) wr_valid[lane] |-> lane_macro[lane][0] == lane[0]);
  end

  for (genvar path = 0; path < 2; path++) begin : path_check
    assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n) mrd_valid[path] |-> merge_macro[path][0] == path[0]);
  end

  assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n) (mrd_valid != '0) |-> !(|(write_hit & merge_hit)));

  // Check that the walker meets no merge read on its path and no write on its macro, and that no
  // macro is read and written in one cycle
  assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n) walk_taken |-> !mrd_valid[walk_path] && !walk_written);
  assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n) !(|(write_hit & read_hit)));

  // Check that a core reset leaves no read in flight and every channel register at zero, since a
  // word left in a channel would be ORed into every later read of its parity
  assert property (@(posedge core_clk) disable iff (!core_rst_n) $fell(core_rst) |-> merge_pipe == '0 && walk_pipe == '0 && channel_data == '0);

  // Check the pipeline depth that the read path is built for
  if (BANK_READ_LATENCY != 3) begin : latency_check
    $error("hre_buffer_bank registers the read in three stages, so BANK_READ_LATENCY must be 3");
  end

endmodule

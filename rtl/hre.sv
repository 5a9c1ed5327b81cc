// Spicebush-HRE top
module hre
  import hre_pkg::*;
(
  input  logic core_clk,
  input  logic ctl_clk,
  input  logic core_rst_n,
  input  logic ctl_rst_n,

  input  logic [255:0] rec_tdata,
  input  logic [31:0] rec_tkeep,
  input  logic rec_tlast,
  input  logic [5:0] rec_tid,
  input  logic [0:0] rec_tuser,
  input  logic rec_tvalid,
  output logic rec_tready,

  output logic vrd_valid,
  output logic [5:0] vrd_tid,
  output logic [2:0] vrd_code,
  output logic vrd_rel_valid,
  output logic [5:0] vrd_rel_tid,

  output logic [63:0] sni_tdata,
  output logic [7:0] sni_tkeep,
  output logic sni_tlast,
  output logic [5:0] sni_tid,
  output logic [1:0] sni_tuser,
  output logic sni_tvalid,
  input  logic sni_tready,

  input  logic [7:0] csr_awaddr,
  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0] csr_wstrb,
  input  logic csr_wvalid,
  output logic csr_wready,
  output logic [1:0] csr_bresp,
  output logic csr_bvalid,
  input  logic csr_bready,
  input  logic [7:0] csr_araddr,
  input  logic csr_arvalid,
  output logic csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_rvalid,
  input  logic csr_rready,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Resets
  logic core_rst;
  logic ctl_rst;

  // Header unit to range merge
  logic first_valid;
  logic [CTX_W-1:0] first_ctx;
  logic first_hold;
  logic state_write_next;
  logic hdr_valid;
  logic hdr_tail_cut;
  logic [CTX_W-1:0] hdr_ctx;
  logic hdr_first;
  logic hdr_open;
  logic [1:0] hdr_class;
  logic hdr_cut;
  logic [15:0] hdr_epoch;
  logic [15:0] hdr_sequence;
  logic [15:0] hdr_length;
  logic [23:0] hdr_msg_len;
  logic [23:0] hdr_offset;
  logic [23:0] hdr_frag_len;

  // Header unit to payload delay
  logic beat_valid;
  logic [255:0] beat_data;
  logic [5:0] beat_tail_end;
  logic beat_tail_last;
  logic beat_tail_cut;
  logic [2:0] beat_records;
  logic [2:0][5:0] beat_start;
  logic [2:0][5:0] beat_end;
  logic [2:0] beat_last;
  logic [2:0] beat_cut;
  logic beat_release;

  // Range merge to verdict port and payload delay
  logic verdict_valid;
  logic [CTX_W-1:0] verdict_ctx;
  logic [2:0] verdict_code;
  logic decision_valid;
  logic decision_store;
  logic [CTX_W-1:0] decision_ctx;
  logic [10:0] decision_offset;
  logic [11:0] decision_end;
  logic decision_left_held;
  logic decision_right_held;
  logic decision_complete;
  logic [11:0] decision_msg_len;
  logic cut_event;

  // Payload delay to write unit
  logic seg_valid;
  logic seg_ready;
  logic seg_pending;
  logic [255:0] seg_data;
  logic [7:0][4:0] seg_shift;
  logic [CTX_W-1:0] seg_ctx;
  logic [WORD_W-1:0] seg_word;
  logic [31:0] seg_low_mask;
  logic [31:0] seg_high_mask;
  logic seg_first;
  logic seg_left_held;
  logic seg_right_held;
  logic seg_last;
  logic seg_cut;
  logic seg_complete;
  logic [11:0] seg_msg_len;

  // Write unit to buffer bank and walker
  logic [1:0] wr_valid;
  logic [1:0][CTX_W-1:0] wr_ctx;
  logic [1:0][WORD_W-1:0] wr_word;
  logic [1:0][255:0] wr_data;
  logic [1:0] mrd_valid;
  logic [1:0][CTX_W-1:0] mrd_ctx;
  logic [1:0][WORD_W-1:0] mrd_word;
  logic [1:0][255:0] mrd_data;
  logic [1:0] mrd_data_valid;
  logic walk_valid;
  logic [CTX_W-1:0] walk_ctx;
  logic [LEN_W-1:0] walk_len;
  logic walk_cut;

  // Walker to buffer bank and SNI queue
  logic walk_read_valid;
  logic [CTX_W-1:0] walk_read_ctx;
  logic [WORD_W-1:0] walk_read_word;
  logic walk_read_ready;
  logic [255:0] walk_read_data;
  logic walk_read_data_valid;
  logic name_valid;
  logic [63:0] name_data;
  logic name_ready;
  logic desc_valid;
  logic [CTX_W-1:0] desc_ctx;
  logic [7:0] desc_length;
  logic [1:0] desc_status;
  logic desc_ready;

  // Release and counter events
  logic release_valid;
  logic [CTX_W-1:0] release_ctx;
  logic name_event;

  // Control registers
  logic [LEN_W-1:0] msg_limit;
  logic [7:0] name_limit;
  logic [COUNTERS-1:0] count_clear;
  logic [COUNTERS-1:0][31:0] count_value;

  // Synchronize each reset in its own domain
  hre_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out  (core_rst)
  );

  hre_reset_sync u_ctl_reset (
    .clk      (ctl_clk),
    .rst_n_in (ctl_rst_n),
    .scan_mode(scan_mode),
    .rst_out  (ctl_rst)
  );

  // Ingest
  hre_header u_header (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .rec_tdata       (rec_tdata),
    .rec_tkeep       (rec_tkeep),
    .rec_tlast       (rec_tlast),
    .rec_tid         (rec_tid),
    .rec_tuser       (rec_tuser[0]),
    .rec_tvalid      (rec_tvalid),
    .rec_tready      (rec_tready),
    .first_valid     (first_valid),
    .first_ctx       (first_ctx),
    .first_hold      (first_hold),
    .state_write_next(state_write_next),
    .hdr_valid       (hdr_valid),
    .hdr_tail_cut    (hdr_tail_cut),
    .hdr_ctx         (hdr_ctx),
    .hdr_first       (hdr_first),
    .hdr_open        (hdr_open),
    .hdr_class       (hdr_class),
    .hdr_cut         (hdr_cut),
    .hdr_epoch       (hdr_epoch),
    .hdr_sequence    (hdr_sequence),
    .hdr_length      (hdr_length),
    .hdr_msg_len     (hdr_msg_len),
    .hdr_offset      (hdr_offset),
    .hdr_frag_len    (hdr_frag_len),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_tail_end   (beat_tail_end),
    .beat_tail_last  (beat_tail_last),
    .beat_tail_cut   (beat_tail_cut),
    .beat_records    (beat_records),
    .beat_start      (beat_start),
    .beat_end        (beat_end),
    .beat_last       (beat_last),
    .beat_cut        (beat_cut),
    .beat_release    (beat_release)
  );

  hre_range_merge u_range_merge (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .msg_limit          (msg_limit),
    .first_valid        (first_valid),
    .first_ctx          (first_ctx),
    .first_hold         (first_hold),
    .state_write_next   (state_write_next),
    .hdr_valid          (hdr_valid),
    .hdr_tail_cut       (hdr_tail_cut),
    .hdr_ctx            (hdr_ctx),
    .hdr_first          (hdr_first),
    .hdr_open           (hdr_open),
    .hdr_class          (hdr_class),
    .hdr_cut            (hdr_cut),
    .hdr_epoch          (hdr_epoch),
    .hdr_sequence       (hdr_sequence),
    .hdr_length         (hdr_length),
    .hdr_msg_len        (hdr_msg_len),
    .hdr_offset         (hdr_offset),
    .hdr_frag_len       (hdr_frag_len),
    .release_valid      (release_valid),
    .release_ctx        (release_ctx),
    .verdict_valid      (verdict_valid),
    .verdict_ctx        (verdict_ctx),
    .verdict_code       (verdict_code),
    .decision_valid     (decision_valid),
    .decision_store     (decision_store),
    .decision_ctx       (decision_ctx),
    .decision_offset    (decision_offset),
    .decision_end       (decision_end),
    .decision_left_held (decision_left_held),
    .decision_right_held(decision_right_held),
    .decision_complete  (decision_complete),
    .decision_msg_len   (decision_msg_len),
    .cut_event          (cut_event)
  );

  hre_verdict u_verdict (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .verdict_valid(verdict_valid),
    .verdict_ctx  (verdict_ctx),
    .verdict_code (verdict_code),
    .release_valid(release_valid),
    .release_ctx  (release_ctx),
    .vrd_valid    (vrd_valid),
    .vrd_tid      (vrd_tid),
    .vrd_code     (vrd_code),
    .vrd_rel_valid(vrd_rel_valid),
    .vrd_rel_tid  (vrd_rel_tid)
  );

  hre_payload_delay u_payload_delay (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_tail_end      (beat_tail_end),
    .beat_tail_last     (beat_tail_last),
    .beat_tail_cut      (beat_tail_cut),
    .beat_records       (beat_records),
    .beat_start         (beat_start),
    .beat_end           (beat_end),
    .beat_last          (beat_last),
    .beat_cut           (beat_cut),
    .beat_release       (beat_release),
    .decision_valid     (decision_valid),
    .decision_store     (decision_store),
    .decision_ctx       (decision_ctx),
    .decision_offset    (decision_offset),
    .decision_end       (decision_end),
    .decision_left_held (decision_left_held),
    .decision_right_held(decision_right_held),
    .decision_complete  (decision_complete),
    .decision_msg_len   (decision_msg_len),
    .seg_valid          (seg_valid),
    .seg_ready          (seg_ready),
    .seg_pending        (seg_pending),
    .seg_data           (seg_data),
    .seg_shift          (seg_shift),
    .seg_ctx            (seg_ctx),
    .seg_word           (seg_word),
    .seg_low_mask       (seg_low_mask),
    .seg_high_mask      (seg_high_mask),
    .seg_first          (seg_first),
    .seg_left_held      (seg_left_held),
    .seg_right_held     (seg_right_held),
    .seg_last           (seg_last),
    .seg_cut            (seg_cut),
    .seg_complete       (seg_complete),
    .seg_msg_len        (seg_msg_len)
  );

  hre_write u_write (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_pending   (seg_pending),
    .seg_data      (seg_data),
    .seg_shift     (seg_shift),
    .seg_ctx       (seg_ctx),
    .seg_word      (seg_word),
    .seg_low_mask  (seg_low_mask),
    .seg_high_mask (seg_high_mask),
    .seg_first     (seg_first),
    .seg_left_held (seg_left_held),
    .seg_right_held(seg_right_held),
    .seg_last      (seg_last),
    .seg_cut       (seg_cut),
    .seg_complete  (seg_complete),
    .seg_msg_len   (seg_msg_len),
    .wr_valid      (wr_valid),
    .wr_ctx        (wr_ctx),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .mrd_valid     (mrd_valid),
    .mrd_ctx       (mrd_ctx),
    .mrd_word      (mrd_word),
    .mrd_data      (mrd_data),
    .mrd_data_valid(mrd_data_valid),
    .walk_valid    (walk_valid),
    .walk_ctx      (walk_ctx),
    .walk_len      (walk_len),
    .walk_cut      (walk_cut)
  );

  // Store and egress
  hre_buffer_bank u_bank (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .core_rst_n          (core_rst_n),
    .test_enable         (scan_en),
    .wr_valid            (wr_valid),
    .wr_ctx              (wr_ctx),
    .wr_word             (wr_word),
    .wr_data             (wr_data),
    .mrd_valid           (mrd_valid),
    .mrd_ctx             (mrd_ctx),
    .mrd_word            (mrd_word),
    .mrd_data            (mrd_data),
    .mrd_data_valid      (mrd_data_valid),
    .walk_read_valid     (walk_read_valid),
    .walk_read_ctx       (walk_read_ctx),
    .walk_read_word      (walk_read_word),
    .walk_read_ready     (walk_read_ready),
    .walk_read_data      (walk_read_data),
    .walk_read_data_valid(walk_read_data_valid)
  );

  hre_walker u_walker (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .core_rst_n     (core_rst_n),
    .test_enable    (scan_en),
    .walk_valid     (walk_valid),
    .walk_ctx       (walk_ctx),
    .walk_len       (walk_len),
    .walk_cut       (walk_cut),
    .name_limit     (name_limit),
    .read_valid     (walk_read_valid),
    .read_ctx       (walk_read_ctx),
    .read_word      (walk_read_word),
    .read_ready     (walk_read_ready),
    .read_data      (walk_read_data),
    .read_data_valid(walk_read_data_valid),
    .name_valid     (name_valid),
    .name_data      (name_data),
    .name_ready     (name_ready),
    .desc_valid     (desc_valid),
    .desc_ctx       (desc_ctx),
    .desc_length    (desc_length),
    .desc_status    (desc_status),
    .desc_ready     (desc_ready)
  );

  hre_sni_queue u_sni_queue (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .test_enable  (scan_en),
    .name_valid   (name_valid),
    .name_data    (name_data),
    .name_ready   (name_ready),
    .desc_valid   (desc_valid),
    .desc_ctx     (desc_ctx),
    .desc_length  (desc_length),
    .desc_status  (desc_status),
    .desc_ready   (desc_ready),
    .sni_tdata    (sni_tdata),
    .sni_tkeep    (sni_tkeep),
    .sni_tlast    (sni_tlast),
    .sni_tid      (sni_tid),
    .sni_tuser    (sni_tuser),
    .sni_tvalid   (sni_tvalid),
    .sni_tready   (sni_tready),
    .name_event   (name_event),
    .release_valid(release_valid),
    .release_ctx  (release_ctx)
  );

  // Control
  hre_csr u_csr (
    .ctl_clk    (ctl_clk),
    .ctl_rst    (ctl_rst),
    .csr_awaddr (csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_wdata  (csr_wdata),
    .csr_wstrb  (csr_wstrb),
    .csr_wvalid (csr_wvalid),
    .csr_wready (csr_wready),
    .csr_bresp  (csr_bresp),
    .csr_bvalid (csr_bvalid),
    .csr_bready (csr_bready),
    .csr_araddr (csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_rdata  (csr_rdata),
    .csr_rresp  (csr_rresp),
    .csr_rvalid (csr_rvalid),
    .csr_rready (csr_rready),
    .count_value(count_value),
    .msg_limit  (msg_limit),
    .name_limit (name_limit),
    .count_clear(count_clear)
  );

  hre_counters u_counters (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .test_enable(scan_en),
    .vrd_valid  (vrd_valid),
    .vrd_code   (vrd_code),
    .cut_event  (cut_event),
    .name_event (name_event),
    .count_clear(count_clear),
    .count_value(count_value)
  );

  // Leave the scan chain ends open until the chains are stitched
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule

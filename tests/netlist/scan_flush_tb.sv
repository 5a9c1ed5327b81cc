// Scan flush of the routed netlist
`timescale 1ns / 1ps

module scan_flush_tb;

  `include "chains.svh"
  `include "probes.svh"

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // Functional inputs held low
  logic [255:0] rec_tdata = '0;
  logic [31:0] rec_tkeep = '0;
  logic rec_tlast = 1'b0;
  logic [5:0] rec_tid = '0;
  logic [0:0] rec_tuser = '0;
  logic rec_tvalid = 1'b0;
  wire rec_tready;
  wire vrd_valid;
  wire [5:0] vrd_tid;
  wire [2:0] vrd_code;
  wire vrd_rel_valid;
  wire [5:0] vrd_rel_tid;
  wire [63:0] sni_tdata;
  wire [7:0] sni_tkeep;
  wire sni_tlast;
  wire [5:0] sni_tid;
  wire [1:0] sni_tuser;
  wire sni_tvalid;
  logic sni_tready = 1'b0;
  logic [7:0] csr_awaddr = '0;
  logic csr_awvalid = 1'b0;
  wire csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_wvalid = 1'b0;
  wire csr_wready;
  wire [1:0] csr_bresp;
  wire csr_bvalid;
  logic csr_bready = 1'b0;
  logic [7:0] csr_araddr = '0;
  logic csr_arvalid = 1'b0;
  wire csr_arready;
  wire [31:0] csr_rdata;
  wire [1:0] csr_rresp;
  wire csr_rvalid;
  logic csr_rready = 1'b0;

  hre dut (.*);

  // Run both clocks at the shift period with rising edges together, as the shift constraints define
  // them. +core_lag_ns delays core_clk behind ctl_clk, which the lockup latches must absorb.
  real period_ns = 10.0;
  real core_lag_ns = 0.0;
  logic running = 1'b0;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("core_lag_ns=%f", core_lag_ns));
    wait (running);
    forever begin
      #(period_ns / 2);
      ctl_clk = 1'b1;
      #(period_ns / 2);
      ctl_clk = 1'b0;
    end
  end
  initial begin
    wait (running);
    #(core_lag_ns);
    forever begin
      #(period_ns / 2);
      core_clk = 1'b1;
      #(period_ns / 2);
      core_clk = 1'b0;
    end
  end

  // Draw one bit a chain and cycle from a 31-bit LFSR
  logic [30:0] lfsr = 31'h2AD3_61C7;
  function automatic logic [7:0] next_pattern();
    logic [7:0] bits;
    for (int b = 0; b < 8; b++) begin
      lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      bits[b] = lfsr[0];
    end
    return bits;
  endfunction

  int extra = -1;
  int shifts;
  int longest;
  logic [7:0] history [];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];
  logic first_got [CHAINS];
  logic first_expected [CHAINS];
  int first_known [CHAINS];
  int failed;
  int known;
  string first_probe;

  initial begin
    void'($value$plusargs("extra=%d", extra));
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (LENGTH[c] > longest) longest = LENGTH[c];
      first_wrong[c] = -1;
      first_known[c] = -1;
    end
    // Shift a second load by default, so that every bit of the first passes out whole
    if (extra < 0) extra = longest;
    shifts = longest + extra;
    history = new[shifts + 1];
    $display("scan: %0d chains, longest %0d flops, %0d shifts at %0.1f ns, core_clk %0.1f ns behind ctl_clk",
             CHAINS, longest, shifts, period_ns, core_lag_ns);

    // Check that the registers and memories start unknown
    #(period_ns / 4);
    count_known_probes(known, first_probe);
    if (known != 0) begin
      $display("FAIL start: %0d of %0d probed registers are known at time 0, such as %s", known, PROBES, first_probe);
      failed++;
    end else begin
      $display("PASS start: all %0d probed registers and memory words are unknown at time 0", PROBES);
    end

    // Compare the bits that left after each rising edge, then drive the next bits.
    // After shift m the last flop holds the bit that entered at shift m - LENGTH + 1.
    history[1] = next_pattern();
    scan_in = history[1];
    running = 1'b1;
    for (int m = 1; m <= shifts; m++) begin
      @(negedge core_clk);
      compare(m);
      if (m < shifts) begin
        history[m + 1] = next_pattern();
        scan_in = history[m + 1];
      end
      if (m % 500 == 0) $display("scan: shift %0d of %0d", m, shifts);
    end

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] == 0 && first_known[c] == LENGTH[c] && checked[c] > 0) begin
        $display("PASS chain %0d: %s, first known bit after %0d shifts, %0d bits checked", c, DESCRIPTION[c],
                 first_known[c], checked[c]);
      end else begin
        $display("FAIL chain %0d: %s, first known bit after %0d shifts, %0d of %0d bits wrong (%0d unknown)%s",
                 c, DESCRIPTION[c], first_known[c], wrong[c], checked[c], unknown[c],
                 first_wrong[c] < 0 ? "" : $sformatf(", first at shift %0d: %b, expected %b", first_wrong[c],
                 first_got[c], first_expected[c]));
        failed++;
      end
    end
    if (failed) begin
      $display("SCAN FLUSH FAIL: %0d of %0d checks failed", failed, CHAINS + 1);
      $error("scan flush failed");
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

  task automatic compare(int m);
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      if (first_known[c] < 0 && !$isunknown(scan_out[c])) first_known[c] = m;
      if (m < LENGTH[c]) continue;
      expected = history[m - LENGTH[c] + 1][c] ^ INVERT[c];
      checked[c]++;
      if (scan_out[c] !== expected) begin
        wrong[c]++;
        if ($isunknown(scan_out[c])) unknown[c]++;
        if (first_wrong[c] < 0) begin
          first_wrong[c] = m;
          first_got[c] = scan_out[c];
          first_expected[c] = expected;
        end
      end
    end
  endtask

endmodule

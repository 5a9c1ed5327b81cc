// Counter high bits testbench
module counters_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hre_ref_pkg::*;

  localparam realtime HALF_PERIOD = 0.588ns;
  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam int EVENTS = 3;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  // Record stream
  logic [255:0] rec_tdata = '0;
  logic [31:0] rec_tkeep = '0;
  logic rec_tlast = 1'b0;
  logic [5:0] rec_tid = '0;
  logic [0:0] rec_tuser = '0;
  logic rec_tvalid = 1'b0;
  logic rec_tready;

  // Verdicts and releases
  logic vrd_valid;
  logic [5:0] vrd_tid;
  logic [2:0] vrd_code;
  logic vrd_rel_valid;
  logic [5:0] vrd_rel_tid;

  // Server names
  logic [63:0] sni_tdata;
  logic [7:0] sni_tkeep;
  logic sni_tlast;
  logic [5:0] sni_tid;
  logic [1:0] sni_tuser;
  logic sni_tvalid;
  logic sni_tready = 1'b1;

  // Control port
  logic [7:0] csr_awaddr = '0;
  logic csr_awvalid = 1'b0;
  logic csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_wvalid = 1'b0;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic csr_bready = 1'b1;
  logic [7:0] csr_araddr = '0;
  logic csr_arvalid = 1'b0;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic csr_rready = 1'b1;

  // Scan, held off
  logic [7:0] scan_out;

  hre dut (
    .core_clk(core_clk),
    .ctl_clk(ctl_clk),
    .core_rst_n(core_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .rec_tdata(rec_tdata),
    .rec_tkeep(rec_tkeep),
    .rec_tlast(rec_tlast),
    .rec_tid(rec_tid),
    .rec_tuser(rec_tuser),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .vrd_valid(vrd_valid),
    .vrd_tid(vrd_tid),
    .vrd_code(vrd_code),
    .vrd_rel_valid(vrd_rel_valid),
    .vrd_rel_tid(vrd_rel_tid),
    .sni_tdata(sni_tdata),
    .sni_tkeep(sni_tkeep),
    .sni_tlast(sni_tlast),
    .sni_tid(sni_tid),
    .sni_tuser(sni_tuser),
    .sni_tvalid(sni_tvalid),
    .sni_tready(sni_tready),
    .csr_awaddr(csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_bresp(csr_bresp),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_araddr(csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Both clocks, rising edges aligned
  always begin
    #(HALF_PERIOD);
    core_clk = 1'b1;
    ctl_clk = ~ctl_clk;
    #(HALF_PERIOD);
    core_clk = 1'b0;
  end

  // Port events seen so far
  longint cycle;
  int verdicts_seen[8];
  int names_seen;
  int releases_seen;
  int errors;
  int checks;

  // Count the port events just before each rising edge
  always @(negedge core_clk) begin
    cycle++;
    if (vrd_valid === 1'b1)
      verdicts_seen[vrd_code]++;
    if (sni_tvalid === 1'b1 && sni_tready === 1'b1 && sni_tlast === 1'b1)
      names_seen++;
    if (vrd_rel_valid === 1'b1)
      releases_seen++;
  end

  function automatic void error(string message);
    errors++;
    $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Send one packet, a beat a cycle while rec_tready is high
  task automatic send(bytes_t packet, int tid, bit open);
    int total;
    total = packet.size();
    for (int start = 0; start < total; start += 32) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      rec_tdata = '0;
      rec_tkeep = '0;
      for (int lane = 0; lane < 32 && start + lane < total; lane++) begin
        rec_tdata[lane * 8 +: 8] = packet[start + lane];
        rec_tkeep[lane] = 1'b1;
      end
      rec_tlast = start + 32 >= total;
      rec_tid = 6'(tid);
      rec_tuser = start == 0 ? open : 1'b0;
      rec_tvalid = 1'b1;
      @(negedge core_clk);
      while (rec_tready !== 1'b1)
        @(negedge core_clk);
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    rec_tvalid = 1'b0;
  endtask

  // Read a register through the control port
  task automatic csr_read(int address, output logic [31:0] data);
    @(posedge ctl_clk);
    #(DRIVE_DELAY);
    csr_araddr = 8'(address);
    csr_arvalid = 1'b1;
    @(negedge ctl_clk);
    while (csr_arready !== 1'b1)
      @(negedge ctl_clk);
    @(posedge ctl_clk);
    #(DRIVE_DELAY);
    csr_arvalid = 1'b0;
    @(negedge ctl_clk);
    while (csr_rvalid !== 1'b1)
      @(negedge ctl_clk);
    data = csr_rdata;
    @(posedge ctl_clk);
  endtask

  // Load a counter register directly, between two core edges. This is the one place where the
  // bench reaches inside the design, so that a short run can reach the high bits.
  task automatic preload(int n, logic [31:0] value);
    @(negedge core_clk);
    case (n)
      0: dut.u_counters.counter[0].count = value;
      1: dut.u_counters.counter[1].count = value;
      2: dut.u_counters.counter[2].count = value;
      3: dut.u_counters.counter[3].count = value;
      4: dut.u_counters.counter[4].count = value;
      5: dut.u_counters.counter[5].count = value;
      6: dut.u_counters.counter[6].count = value;
      7: dut.u_counters.counter[7].count = value;
      8: dut.u_counters.counter[8].count = value;
      9: dut.u_counters.counter[9].count = value;
      default: error($sformatf("bench: no counter %0d", n));
    endcase
  endtask

  // Message bytes for the fragments; the walk of a message that is not a ClientHello still sends
  // one name packet with an error status, which is all that these cases need
  function automatic bytes_t message_of(int size);
    bytes_t message;
    for (int i = 0; i < size; i++)
      message.push_back(8'(i * 7 + 3));
    return message;
  endfunction

  // Wait until the names of every COMPLETE so far have been released
  task automatic wait_releases(int expected);
    int waited;
    waited = 0;
    while (releases_seen < expected) begin
      wait_cycles(1);
      waited++;
      if (waited > 2000) begin
        error($sformatf("bench: %0d releases seen, %0d expected", releases_seen, expected));
        return;
      end
    end
  endtask

  // Contexts used by the cases
  localparam int TID_ACCEPT = 1;
  localparam int TID_COMPLETE = 2;
  localparam int TID_STALE = 3;
  localparam int TID_RESTART = 4;
  localparam int TID_MALFORMED = 5;
  localparam int TID_RANGE_FULL = 6;
  localparam int TID_BUSY = 7;
  localparam int TID_SKIPPED = 8;
  localparam int TID_CUT = 9;
  localparam int TID_NAMES = 10;

  bytes_t message;
  int restart_sequence;

  // Give the context of a counter the state that its events need
  task automatic setup(int n);
    case (n)
      2: send(fragment_record(message, 0, 0, 0, 10), TID_STALE, 1);
      3: send(fragment_record(message, 0, 0, 0, 10), TID_RESTART, 1);
      5: for (int r = 0; r < 8; r++)
        send(fragment_record(message, 0, 0, 20 * r, 10), TID_RANGE_FULL, r == 0);
      6: begin
        sni_tready = 1'b0;
        send(fragment_record(message, 0, 0, 0, message.size()), TID_BUSY, 1);
      end
      default: begin
      end
    endcase
    wait_cycles(20);
  endtask

  // Let the context of a counter go
  task automatic teardown(int n);
    if (n == 6) begin
      sni_tready = 1'b1;
      wait_releases(releases_seen + 1);
    end
    wait_cycles(20);
  endtask

  // Make one event of counter n through the record stream
  task automatic make_event(int n);
    bytes_t packet;
    case (n)
      0: send(fragment_record(message, 0, 0, 0, 10), TID_ACCEPT, 1);
      1, 9: begin
        int expected;
        expected = releases_seen + 1;
        send(fragment_record(message, 0, 0, 0, message.size()), n == 1 ? TID_COMPLETE : TID_NAMES, 1);
        wait_releases(expected);
      end
      2: send(fragment_record(message, 0, 0, 0, 10), TID_STALE, 0);
      3: begin
        restart_sequence++;
        send(fragment_record(message, 0, restart_sequence, 0, 10), TID_RESTART, 0);
      end
      4: send(record(22, 0, message_of(5)), TID_MALFORMED, 1);
      5: send(fragment_record(message, 0, 0, 200, 10), TID_RANGE_FULL, 0);
      6: send(record(23, 0, message_of(4)), TID_BUSY, 0);
      7: send(record(23, 0, message_of(4)), TID_SKIPPED, 1);
      8: begin
        // Cut the record's packet five bytes after its header
        packet = fragment_record(message, 0, 0, 0, 40);
        send(slice(packet, 0, 30), TID_CUT, 1);
      end
      default: error($sformatf("bench: no counter %0d", n));
    endcase
  endtask

  // Count the port events that stand for counter n; a cut shows as the ACCEPT before it
  function automatic int port_events(int n);
    if (n < 8)
      return verdicts_seen[n];
    if (n == COUNT_CUT)
      return verdicts_seen[ACCEPT];
    return names_seen;
  endfunction

  // Preload counter n, count EVENTS past the value and read it back
  task automatic count_past(int n, logic [31:0] start, string what);
    logic [31:0] expected;
    logic [31:0] value;
    int seen_before;
    seen_before = port_events(n);
    preload(n, start);
    for (int e = 0; e < EVENTS; e++)
      make_event(n);
    wait_cycles(20);
    if (port_events(n) - seen_before != EVENTS)
      error($sformatf("bench: counter %0d %s: %0d events seen at the ports, %0d sent", n, what,
                      port_events(n) - seen_before, EVENTS));
    expected = start + 32'(EVENTS);
    csr_read(counter_address(n), value);
    checks++;
    if (value !== expected)
      error($sformatf("counter %0d (0x%02h) %s: preloaded 0x%08h, %0d events, expected 0x%08h, read 0x%08h", n,
                      counter_address(n), what, start, EVENTS, expected, value));
  endtask

  initial begin
    $display("counters_tb: counters carried into bits 14 to 31 and past the top value");

    // Hold both resets for their minimum lengths
    wait_cycles(12);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_cycles(12);
    message = message_of(300);
    restart_sequence = 0;

    for (int n = 0; n < COUNTERS; n++) begin
      $display("[%0d] counter %0d (0x%02h)", cycle, n, counter_address(n));
      setup(n);

      // Carry into each high bit
      for (int k = 14; k < 32; k++)
        count_past(n, (32'd1 << k) - 32'd2, $sformatf("carry into bit %0d", k));

      // Reach the top value, then wrap
      count_past(n, 32'hFFFF_FFFC, "up to the top value");
      count_past(n, 32'hFFFF_FFFE, "past the top value");
      teardown(n);
    end

    if (errors == 0)
      $display("COUNTERS PASS: %0d read-backs in %0d cycles", checks, cycle);
    else
      $display("COUNTERS FAIL: %0d errors in %0d read-backs", errors, checks);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(200us);
    $display("COUNTERS FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule

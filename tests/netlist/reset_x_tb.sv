// Known state after reset of the routed netlist
`timescale 1ns / 1ps

module reset_x_tb;

  `include "probes.svh"

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // Idle inputs: no valid, and every ready at the value of +ready (0 by default)
  logic ready = 1'b0;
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
  wire sni_tready = ready;
  logic [7:0] csr_awaddr = '0;
  logic csr_awvalid = 1'b0;
  wire csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_wvalid = 1'b0;
  wire csr_wready;
  wire [1:0] csr_bresp;
  wire csr_bvalid;
  wire csr_bready = ready;
  logic [7:0] csr_araddr = '0;
  logic csr_arvalid = 1'b0;
  wire csr_arready;
  wire [31:0] csr_rdata;
  wire [1:0] csr_rresp;
  wire csr_rvalid;
  wire csr_rready = ready;

  hre dut (.*);

  // Control outputs, checked
  localparam int CONTROLS = 9;
  localparam string CONTROL_NAME [CONTROLS] = '{"rec_tready", "vrd_valid", "vrd_rel_valid", "sni_tvalid",
    "csr_awready", "csr_wready", "csr_bvalid", "csr_arready", "csr_rvalid"};
  wire [CONTROLS-1:0] control = {csr_rvalid, csr_arready, csr_bvalid, csr_wready, csr_awready, sni_tvalid,
    vrd_rel_valid, vrd_valid, rec_tready};

  // Data outputs, reported only
  localparam int DATA = 12;
  localparam string DATA_NAME [DATA] = '{"vrd_tid", "vrd_code", "vrd_rel_tid", "sni_tdata", "sni_tkeep",
    "sni_tlast", "sni_tid", "sni_tuser", "csr_bresp", "csr_rdata", "csr_rresp", "scan_out"};

  // Run ctl_clk at half the core rate, rising with every other core edge
  real period_ns = 1.000;
  logic running = 1'b0;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    wait (running);
    forever begin
      #(period_ns / 2);
      core_clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(period_ns / 2);
      core_clk = 1'b0;
    end
  end

  int reset_cycles = 8;
  int check_cycles = 256;
  int known_from [CONTROLS];
  int unknown_after [CONTROLS];
  int first_unknown [CONTROLS];
  int last_unknown [CONTROLS];
  int data_unknown [DATA];
  int tready_edge = -1;
  int enables_unknown;
  int enables_cycles;
  string first_enable;
  string enable_name;
  int gates_unknown;
  int gates_cycles;
  string first_gate;
  string gate_name;
  int failed;
  int known;
  string first_probe;

  function automatic logic [DATA-1:0] data_unknown_now();
    return {$isunknown(scan_out), $isunknown(csr_rresp), $isunknown(csr_rdata),
      $isunknown(csr_bresp), $isunknown(sni_tuser), $isunknown(sni_tid), $isunknown(sni_tlast),
      $isunknown(sni_tkeep), $isunknown(sni_tdata), $isunknown(vrd_rel_tid), $isunknown(vrd_code),
      $isunknown(vrd_tid)};
  endfunction

  initial begin
    logic [DATA-1:0] unknown_data;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($value$plusargs("ready=%b", ready));
    $display("reset: both resets low for %0d core cycles (%0d ctl cycles), then %0d cycles idle, readies at %b",
             reset_cycles, reset_cycles / 2, check_cycles, ready);
    if (reset_cycles < 8) $display("reset: %0d core cycles is below the minimum of 8", reset_cycles);
    for (int i = 0; i < CONTROLS; i++) begin
      known_from[i] = -1;
      first_unknown[i] = -1;
    end

    // Check that the registers and memories start unknown
    #(period_ns / 4);
    count_known_probes(known, first_probe);
    if (known != 0) begin
      $display("FAIL start: %0d of %0d probed registers are known at time 0, such as %s", known, PROBES, first_probe);
      failed++;
    end else begin
      $display("PASS start: all %0d probed registers and memory words are unknown at time 0", PROBES);
    end

    // Sample in each falling phase: the reset cycles first, then release both resets together
    running = 1'b1;
    for (int n = 1; n <= reset_cycles + check_cycles; n++) begin
      @(negedge core_clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          known_from[i] = -1;
          if (n > reset_cycles) begin
            unknown_after[i]++;
            if (first_unknown[i] < 0) first_unknown[i] = n - reset_cycles;
            last_unknown[i] = n - reset_cycles;
          end
        end else if (known_from[i] < 0) begin
          known_from[i] = n;
        end
      end
      if (n > reset_cycles) begin
        unknown_data = data_unknown_now();
        count_unknown_enables(enables_unknown, enable_name);
        if (enables_unknown != 0) begin
          if (enables_cycles == 0) first_enable = enable_name;
          enables_cycles++;
        end
        count_unknown_gates(gates_unknown, gate_name);
        if (gates_unknown != 0) begin
          if (gates_cycles == 0) first_gate = gate_name;
          gates_cycles++;
        end
        for (int i = 0; i < DATA; i++) data_unknown[i] += unknown_data[i];
        if (tready_edge < 0 && rec_tready === 1'b1) tready_edge = n - reset_cycles;
      end
      if (n == reset_cycles) begin
        core_rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        $display("reset: both resets released after core edge %0d", n);
      end
      if (n > reset_cycles && (n - reset_cycles) % 64 == 0) $display("reset: cycle %0d after the reset", n - reset_cycles);
    end

    // Report each control output
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_after[i] == 0) begin
        $display("PASS %s: known from core edge %0d on (reset released after edge %0d), never unknown in %0d cycles after it",
                 CONTROL_NAME[i], known_from[i], reset_cycles, check_cycles);
      end else begin
        $display("FAIL %s: unknown in %0d of %0d cycles after the reset, from cycle %0d to %0d%s", CONTROL_NAME[i],
                 unknown_after[i], check_cycles, first_unknown[i], last_unknown[i],
                 known_from[i] < 0 ? ", still unknown at the end" : "");
        failed++;
      end
    end
    if (enables_cycles == 0) begin
      $display("PASS macro enables: all %0d chip and write enables known in %0d cycles after the reset", ENABLES,
               check_cycles);
    end else begin
      $display("FAIL macro enables: an enable is unknown in %0d of %0d cycles after the reset, first %s",
               enables_cycles, check_cycles, first_enable);
      failed++;
    end
    if (gates_cycles == 0) begin
      $display("PASS clock gate enables: all %0d known in %0d cycles after the reset", GATES, check_cycles);
    end else begin
      $display("FAIL clock gate enables: an enable is unknown in %0d of %0d cycles after the reset, first %s",
               gates_cycles, check_cycles, first_gate);
      failed++;
    end
    for (int i = 0; i < DATA; i++) begin
      if (data_unknown[i] > 0) begin
        $display("INFO %s: unknown in %0d of %0d cycles after the reset, not checked", DATA_NAME[i],
                 data_unknown[i], check_cycles);
      end
    end
    $display("INFO rec_tready: high from core edge %0d after the reset", tready_edge);
    if (failed) begin
      $display("RESET X FAIL: %0d of %0d checks failed", failed, CONTROLS + 3);
      $error("reset check failed");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule

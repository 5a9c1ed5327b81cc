// Register cell models against their Liberty function
`timescale 1ns / 1ps

module cells_tb;

  `include "register_cells.svh"

  logic clk = 1'b0;
  logic d = 1'b0;
  logic se = 1'b0;
  logic si = 1'b0;
  logic latch_clk = 1'b1;
  logic latch_d = 1'b0;
  logic gate_clk = 1'b0;
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  wire [SCAN_FLOPS-1:0] scan_qn;
  wire [FLOPS-1:0] flop_qn;
  wire [LATCHES-1:0] latch_q;
  wire gated;

  `define SCAN_FLOP(INDEX, CELL) CELL u_scan_``INDEX (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_qn[INDEX]));
  `define FLOP(INDEX, CELL) CELL u_flop_``INDEX (.CLK(clk), .D(d), .QN(flop_qn[INDEX]));
  `define LATCH(INDEX, CELL) CELL u_latch_``INDEX (.CLK(latch_clk), .D(latch_d), .Q(latch_q[INDEX]));
  `REGISTER_CELLS

  ICGx1_ASAP7_75t_R u_gate (.CLK(gate_clk), .ENA(gate_enable), .SE(gate_test), .GCLK(gated));

  int failed;
  int checks;

  task automatic expect_value(string what, logic [63:0] got, logic [63:0] expected, int width);
    checks++;
    for (int b = 0; b < width; b++) begin
      if (got[b] !== expected[b]) begin
        $display("FAIL %s: bit %0d is %b, expected %b", what, b, got[b], expected[b]);
        failed++;
        return;
      end
    end
  endtask

  initial begin
    $display("cells: %0d scan flop, %0d flop and %0d latch cells, and the clock gate", SCAN_FLOPS, FLOPS, LATCHES);

    // Start unknown
    #1;
    expect_value("scan flops at start", scan_qn, 'x, SCAN_FLOPS);
    expect_value("flops at start", flop_qn, 'x, FLOPS);
    expect_value("latches at start, closed", latch_q, 'x, LATCHES);

    // Capture D on the rising edge only, on QN
    d = 1'b1;
    #1 clk = 1'b1;
    #1 expect_value("scan flops capture D", scan_qn, '0, SCAN_FLOPS);
    expect_value("flops capture D", flop_qn, '0, FLOPS);
    d = 1'b0;
    #1 expect_value("scan flops hold while the clock is high", scan_qn, '0, SCAN_FLOPS);
    expect_value("flops hold while the clock is high", flop_qn, '0, FLOPS);
    clk = 1'b0;
    #1 expect_value("scan flops hold on the falling edge", scan_qn, '0, SCAN_FLOPS);
    expect_value("flops hold on the falling edge", flop_qn, '0, FLOPS);
    clk = 1'b1;
    #1 expect_value("scan flops capture D again", scan_qn, '1, SCAN_FLOPS);
    expect_value("flops capture D again", flop_qn, '1, FLOPS);

    // Shift SI with SE high
    clk = 1'b0;
    se = 1'b1;
    si = 1'b0;
    d = 1'b1;
    #1 clk = 1'b1;
    #1 expect_value("scan flops shift SI low", scan_qn, '1, SCAN_FLOPS);
    expect_value("flops take D beside shifting", flop_qn, '0, FLOPS);
    clk = 1'b0;
    si = 1'b1;
    d = 1'b0;
    #1 clk = 1'b1;
    #1 expect_value("scan flops shift SI high", scan_qn, '0, SCAN_FLOPS);
    expect_value("flops take D beside shifting again", flop_qn, '1, FLOPS);

    // Pass D while the latch clock is low, hold it while high
    latch_clk = 1'b0;
    latch_d = 1'b1;
    #1 expect_value("latches pass D high", latch_q, '1, LATCHES);
    latch_d = 1'b0;
    #1 expect_value("latches pass D low", latch_q, '0, LATCHES);
    latch_clk = 1'b1;
    #1 latch_d = 1'b1;
    #1 expect_value("latches hold while the clock is high", latch_q, '0, LATCHES);
    latch_clk = 1'b0;
    #1 expect_value("latches open again", latch_q, '1, LATCHES);

    // Gate the clock with the enable latched while the clock is low, or pass it in test
    #1 gate_clk = 1'b1;
    #1 expect_value("clock gate off", gated, 1'b0, 1);
    gate_clk = 1'b0;
    gate_enable = 1'b1;
    #1 gate_clk = 1'b1;
    #1 expect_value("clock gate on", gated, 1'b1, 1);
    gate_enable = 1'b0;
    #1 expect_value("clock gate holds its enable while the clock is high", gated, 1'b1, 1);
    gate_clk = 1'b0;
    #1 expect_value("clock gate low with the clock", gated, 1'b0, 1);
    gate_clk = 1'b1;
    #1 expect_value("clock gate off again", gated, 1'b0, 1);
    gate_clk = 1'b0;
    gate_test = 1'b1;
    #1 gate_clk = 1'b1;
    #1 expect_value("clock gate on in test", gated, 1'b1, 1);

    if (failed) begin
      $display("CELLS FAIL: %0d of %0d checks failed", failed, checks);
      $error("cell check failed");
    end else begin
      $display("cells: %0d checks passed", checks);
      $display("CELLS PASS");
    end
    $finish;
  end

endmodule

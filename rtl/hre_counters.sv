// Event counters
module hre_counters
  import hre_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic test_enable,

  input  logic vrd_valid,
  input  logic [2:0] vrd_code,
  input  logic cut_event,
  input  logic name_event,
  input  logic [COUNTERS-1:0] count_clear,

  output logic [COUNTERS-1:0][31:0] count_value
);

  logic [COUNTERS-1:0] clear_seen;
  logic [COUNTERS-1:0] clear_now;
  logic [COUNTERS-1:0] event_now;

  // Turn each two-cycle clear into one core-cycle event
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clear_seen <= '0;
    end else begin
      clear_seen <= count_clear;
    end
  end

  assign clear_now = count_clear & ~clear_seen;

  // Sort the events by counter
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      event_now[n] = vrd_valid && vrd_code == 3'(n);
    end
    event_now[COUNT_CUT] = cut_event;
    event_now[COUNT_NAMES] = name_event;
  end

  // Count, with the clear taking priority
  for (genvar n = 0; n < COUNTERS; n++) begin : counter
    logic counter_clk;
    logic [31:0] count;

    hre_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (core_rst || clear_now[n] || event_now[n]),
      .test_enable(test_enable),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_rst || clear_now[n]) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign count_value[n] = count;
  end

endmodule

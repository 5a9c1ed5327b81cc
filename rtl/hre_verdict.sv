// Verdict port
module hre_verdict
  import hre_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,

  input  logic verdict_valid,
  input  logic [CTX_W-1:0] verdict_ctx,
  input  logic [2:0] verdict_code,

  input  logic release_valid,
  input  logic [CTX_W-1:0] release_ctx,

  output logic vrd_valid,
  output logic [CTX_W-1:0] vrd_tid,
  output logic [2:0] vrd_code,
  output logic vrd_rel_valid,
  output logic [CTX_W-1:0] vrd_rel_tid
);

  // Register the pulses
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      vrd_valid <= 1'b0;
      vrd_rel_valid <= 1'b0;
    end else begin
      vrd_valid <= verdict_valid;
      vrd_rel_valid <= release_valid;
    end
  end

  // Register the fields with their pulses
  always_ff @(posedge core_clk) begin
    if (verdict_valid) begin
      vrd_tid <= verdict_ctx;
      vrd_code <= verdict_code;
    end
    if (release_valid) begin
      vrd_rel_tid <= release_ctx;
    end
  end

endmodule

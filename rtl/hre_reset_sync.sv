// Reset synchronizer
module hre_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_out
);

  logic first;
  logic second;

  // Pass the reset through two flops on both edges of it
  always_ff @(posedge clk) begin
    first <= ~rst_n_in;
    second <= first;
  end

  // Let the reset pin drive the reset directly in scan test
  assign rst_out = scan_mode ? ~rst_n_in : second;

endmodule

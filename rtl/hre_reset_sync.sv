// Reset synchronizer
module hre_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_out
);

  logic first;
  logic second;
  logic pin_reset;
  logic bypass;

  // Pass the reset through two flops on both edges of it
  always_ff @(posedge clk) begin
    first <= ~rst_n_in;
    second <= first;
  end

  // Let the reset pin drive the reset directly in scan test. The gate is a kit
  // cell so that synthesis keeps it: with scan_mode held at 0 its output is a
  // constant, and no path from the pin reaches the registers past the
  // synchronizer. A mux left to synthesis was merged into AND-OR cells in which
  // the pin's path stays open in use.
  assign pin_reset = ~rst_n_in;

  AND2x2_ASAP7_75t_R u_bypass (
    .A(scan_mode),
    .B(pin_reset),
    .Y(bypass)
  );

  assign rst_out = bypass | (second & ~scan_mode);

endmodule

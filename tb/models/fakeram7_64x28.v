// fakeram7_64x28 simulation model
module fakeram7_64x28 (
  output reg [28-1:0] rd_out,
  input      [6-1:0] addr_in,
  input               we_in,
  input      [28-1:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [28-1:0] mem [0:(1<<6)-1];

  // Read returns the old word on a write, as the macro does
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= {28{1'bx}};
    end
  end

endmodule

// AND2x2_ASAP7_75t_R simulation model
module AND2x2_ASAP7_75t_R (
  input  A,
  input  B,
  output Y
);

  assign Y = A & B;

endmodule

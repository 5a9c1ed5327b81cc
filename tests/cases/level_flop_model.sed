# Make the model of SDFHx1_ASAP7_75t_R follow D at any time, as a latch would
/^module SDFHx1_ASAP7_75t_R(/,/^endmodule/s/always @(posedge CLK)/always @*/

// Flip-flop with asynchronous set and reset model

module DFFASRHQNx1_ASAP7_75t_R (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state_n;

  // SETN wins when both are low, as in the Liberty
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state_n <= 1'b0;
    else if (!RESETN)
      state_n <= 1'b1;
    else
      state_n <= !D;

  assign QN = state_n;

endmodule

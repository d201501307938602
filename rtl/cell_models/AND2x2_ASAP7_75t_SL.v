// Two-input AND model

module AND2x2_ASAP7_75t_SL (
  input  A,
  input  B,
  output Y
);

  assign Y = A & B;

endmodule

// Clock mux wrapper

module dfe_clock_mux #(
  parameter int INPUTS = 2
) (
  input  logic [INPUTS-1:0] clocks,
  output logic              clock_out
);

  // Every input is a gated clock that idles low, so an OR selects the one that runs
  if (INPUTS == 3) begin : g_three
    OR3x2_ASAP7_75t_SL u_or (
      .A(clocks[0]),
      .B(clocks[1]),
      .C(clocks[2]),
      .Y(clock_out)
    );
  end else begin : g_two
    OR2x2_ASAP7_75t_SL u_or (
      .A(clocks[0]),
      .B(clocks[1]),
      .Y(clock_out)
    );
  end

endmodule

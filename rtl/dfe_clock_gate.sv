// Clock gate wrapper

module dfe_clock_gate #(
  parameter int LATCHED = 1
) (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  if (LATCHED != 0) begin : g_latched
    ICGx2_ASAP7_75t_SL u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(1'b0),
      .GCLK(gated_clk)
    );
  end else begin : g_plain
    // Use a plain AND only where the enable is static (test_mode)
    AND2x2_ASAP7_75t_SL u_and (
      .A(clk),
      .B(enable),
      .Y(gated_clk)
    );
  end

endmodule

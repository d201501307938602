// Metal revision cell

module dfe_metal_revision #(
  parameter int WIDTH = 4,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic high;
    logic low;

    // Keep both ties of every bit, so that a metal-only change can move the join
    TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    // Join the bit to one tie, leaving the other open
    assign value[i] = VALUE[i] ? high : low;
  end

endmodule

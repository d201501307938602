// Scan output gate

module dfe_scan_gate (
  input  logic scan_tail,
  input  logic test_mode,
  output logic scan_out
);

  AND2x2_ASAP7_75t_SL u_and (
    .A(scan_tail),
    .B(test_mode),
    .Y(scan_out)
  );

endmodule

// Fabric bus pass-through

module dfe_passthru (
  input  logic         dfab_clk_int,
  input  logic         dfab_rst_n,
  input  logic [287:0] dfab_in,
  output logic [287:0] dfab_out
);

  logic [287:0] u_stage1_data;
  logic [287:0] u_stage2_data;

  // Register twice, both stages cleared by the reset
  always_ff @(posedge dfab_clk_int) begin
    if (!dfab_rst_n) begin
      u_stage1_data <= '0;
      u_stage2_data <= '0;
    end else begin
      u_stage1_data <= dfab_in;
      u_stage2_data <= u_stage1_data;
    end
  end

  assign dfab_out = u_stage2_data;

endmodule

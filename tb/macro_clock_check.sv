// Macro clock pin check

module macro_clock_check (
  input logic clock,
  input logic enable,
  input int   group
);

  timeunit 1ns;
  timeprecision 1ps;

  import walpolar_dfe_tb_pkg::*;

  initial macro_pins[group]++;

  // Sample the enable on the clock pin's own edge, as the macro does
  always @(posedge clock) begin
    if (macro_watch) begin
      macro_edges[group]++;
      if (enable === 1'b1) macro_accesses[group]++;
      else macro_clock_fault($sformatf("%m"));
    end
  end

endmodule

// The macro models keep their module names in the RTL and in every netlist, so the
// checkers are bound to them rather than to the wrappers, which synthesis flattens.
bind fakeregfile_128x64 macro_clock_check u_rclk_check (
  .clock  (rclk),
  .enable (ren_in),
  .group  (walpolar_dfe_tb_pkg::MACRO_BANK_READ)
);

bind fakeregfile_128x64 macro_clock_check u_wclk_check (
  .clock  (wclk),
  .enable (wen_in),
  .group  (walpolar_dfe_tb_pkg::MACRO_BANK_WRITE)
);

bind fakeram_256x64 macro_clock_check u_clk_check (
  .clock  (clk),
  .enable (ce_in),
  .group  (walpolar_dfe_tb_pkg::MACRO_CAPTURE)
);

bind fakeram7_256x32 macro_clock_check u_clk_check (
  .clock  (clk),
  .enable (ce_in),
  .group  (walpolar_dfe_tb_pkg::MACRO_TWIDDLE)
);

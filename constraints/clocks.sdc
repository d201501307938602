# Clocks and clock selection

set core_mux u_clock_ctrl/u_core_mux/g_three.u_or

# Create the source clocks
create_clock -name pll_fast -period 904.224 [get_ports pll_fast_clk]
create_clock -name pll_slow -period 1808.449 [get_ports pll_slow_clk]
create_clock -name rf_clk -period 32552 [get_ports rf_clk]
create_clock -name hclk -period 5000 [get_ports hclk]
create_clock -name dfab_clk -period 1250 [get_ports dfab_clk]

# Set the uncertainty of the sources
set_clock_uncertainty -setup 27.126 [get_clocks pll_fast]
set_clock_uncertainty -setup 54.253 [get_clocks pll_slow]
set_clock_uncertainty -setup 976.562 [get_clocks rf_clk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -setup 37.5 [get_clocks dfab_clk]
set_clock_uncertainty -hold 8 [get_clocks {pll_fast pll_slow rf_clk hclk dfab_clk}]

# Select the core clock and the test state by mode
switch $timing_mode {
  wide {
    # Hold test_mode at 0, as the functional modes require
    set_case_analysis 0 [get_ports test_mode]
    # Hold scan_en at 0, so that no scan flop shifts in a functional mode
    set_case_analysis 0 [get_ports scan_en]

    # The mux select is a register that case analysis cannot hold, so the slow gate's
    # input of the OR3 is held low to leave pll_fast as the only source of core_clk.
    set_case_analysis 0 [get_pins $core_mux/B]
    create_generated_clock -name core_clk -source [get_ports pll_fast_clk] -master_clock pll_fast \
      -divide_by 1 [get_pins $core_mux/Y]
    set core_clock core_clk
    set core_source pll_fast
    set core_setup_uncertainty 27.126
  }
  narrow {
    # Hold test_mode at 0, as the functional modes require
    set_case_analysis 0 [get_ports test_mode]
    # Hold scan_en at 0, so that no scan flop shifts in a functional mode
    set_case_analysis 0 [get_ports scan_en]

    # The mux select is a register that case analysis cannot hold, so the fast gate's
    # input of the OR3 is held low to leave pll_slow as the only source of core_clk.
    set_case_analysis 0 [get_pins $core_mux/A]
    create_generated_clock -name core_clk -source [get_ports pll_slow_clk] -master_clock pll_slow \
      -divide_by 1 [get_pins $core_mux/Y]
    set core_clock core_clk
    set core_source pll_slow
    set core_setup_uncertainty 54.253
  }
  shift {
    # Hold test_mode at 1, so that scan_clk drives every domain
    set_case_analysis 1 [get_ports test_mode]
    # scan_en stays free, since it switches between shift and capture on scan_clk edges. test.sdc
    # times it as an input against scan_clk, so that repair sees its tree here.

    # test_mode closes both PLL gates through their enables, but the timer cannot carry a
    # constant through the gates' latches, so both gated inputs of the OR3 are held low.
    set_case_analysis 0 [get_pins $core_mux/A]
    set_case_analysis 0 [get_pins $core_mux/B]

    # Create the scan clock, which reaches every domain through its test mux
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set core_clock scan_clk
    set core_source scan_clk
    set core_setup_uncertainty 300
  }
  default {
    error "timing_mode must be wide, narrow or shift, not $timing_mode"
  }
}
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks $core_clock]
set_clock_uncertainty -hold 8 [get_clocks $core_clock]

# Forward the core clock to the modem
create_generated_clock -name core_clk_out -source [get_pins $core_mux/Y] -master_clock $core_clock \
  -divide_by 1 [get_ports core_clk_out]

# Give the forwarded clock the core clock's uncertainty
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk_out]
set_clock_uncertainty -hold 8 [get_clocks core_clk_out]

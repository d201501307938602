# Asynchronous resets

set core_reset_pins [get_pins {u_clock_ctrl/u_core_rst_sync_stage1/RESETN u_clock_ctrl/u_core_rst_sync_stage2/SETN}]
set rf_reset_pins [get_pins {u_clock_ctrl/u_rf_rst_sync_stage1/RESETN u_clock_ctrl/u_rf_rst_sync_stage2/SETN}]

# core_rst_n is asserted without a clock and released through its synchronizer, so its
# recovery is bounded to one pll_fast period and its removal is not checked.
set_max_delay 904 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_pins
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_pins

# rf_rst_n is asserted without a clock and released through its synchronizer, so its
# recovery is bounded to one pll_fast period and its removal is not checked.
set_max_delay 904 -ignore_clock_latency -from [get_ports rf_rst_n] -to $rf_reset_pins
set_false_path -hold -from [get_ports rf_rst_n] -to $rf_reset_pins

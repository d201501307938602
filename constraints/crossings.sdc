# Clock-domain crossings

# Bound each crossing to one pll_fast period, so that pointer bits and held words
# settle within a cycle of the fastest clock that samples them.
set crossing_bound 904

if {$timing_mode ne "shift"} {
  # Bits 0 to 3 form the first stage of each 4-bit pointer synchronizer
  set write_pointer_sync [get_cells {u_rf_if/u_write_gray_sync/stage[0]* u_rf_if/u_write_gray_sync/stage[1]*
                                     u_rf_if/u_write_gray_sync/stage[2]* u_rf_if/u_write_gray_sync/stage[3]*}]
  set read_pointer_sync [get_cells {u_rf_if/u_read_gray_sync/stage[0]* u_rf_if/u_read_gray_sync/stage[1]*
                                    u_rf_if/u_read_gray_sync/stage[2]* u_rf_if/u_read_gray_sync/stage[3]*}]

  # The rf FIFO's write pointer is Gray coded and enters the core through a synchronizer.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rf_clk] -to $write_pointer_sync
  set_false_path -hold -from [get_clocks rf_clk] -to $write_pointer_sync

  # The rf side's run and cleared flags of the restart handshake enter the core through synchronizers.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rf_clk] \
    -to [get_cells {u_rf_if/u_rf_run_sync/stage[0]* u_rf_if/u_rf_cleared_sync/stage[0]*}]
  set_false_path -hold -from [get_clocks rf_clk] \
    -to [get_cells {u_rf_if/u_rf_run_sync/stage[0]* u_rf_if/u_rf_cleared_sync/stage[0]*}]

  # A FIFO word is read only after its write has passed the pointer synchronizer, so it is held.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rf_clk] \
    -to [get_cells {u_rf_if/fifo_data*}]
  set_false_path -hold -from [get_clocks rf_clk] -to [get_cells {u_rf_if/fifo_data*}]

  # The core's read pointer is Gray coded and enters the rf side through a synchronizer.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
  set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

  # The core's run request of the restart handshake enters the rf side through a synchronizer.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_cells {u_rf_if/u_core_run_sync/stage[0]*}]
  set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_rf_if/u_core_run_sync/stage[0]*}]

  # The bus request toggle enters the core through a synchronizer.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] \
    -to [get_cells {u_core_regs/u_sync_request/stage[0]*}]
  set_false_path -hold -from [get_clocks hclk] -to [get_cells {u_core_regs/u_sync_request/stage[0]*}]

  # hresetn enters the core through a synchronizer. Its bound counts from the hclk edge, so
  # the bus input budget is added to it.
  set_max_delay [expr {2250 + $crossing_bound}] -ignore_clock_latency -from [get_clocks hclk] \
    -to [get_cells {u_core_regs/u_sync_bus_reset/stage[0]*}]
  set_false_path -hold -from [get_clocks hclk] -to [get_cells {u_core_regs/u_sync_bus_reset/stage[0]*}]

  # The request words and the written settings change only once the bus side has seen the core's answer,
  # across a bus reset too, or while it sees the core in reset and no request is served.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] \
    -to [get_cells {u_core_regs/access_* u_core_regs/settings*}]
  set_false_path -hold -from [get_clocks hclk] -to [get_cells {u_core_regs/access_* u_core_regs/settings*}]

  # The core's response toggle and reset state enter the bus side through synchronizers.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_cells {u_ahb_regs/u_sync_response/stage[0]* u_ahb_regs/u_sync_core_ready/stage[0]*}]
  set_false_path -hold -from [get_clocks core_clk] \
    -to [get_cells {u_ahb_regs/u_sync_response/stage[0]* u_ahb_regs/u_sync_core_ready/stage[0]*}]

  # The response data and error stay put from the response toggle until the bus side takes them on
  # seeing it, unless a bus reset has cancelled the access.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_cells {u_ahb_regs/core_rdata* u_ahb_regs/state*}]
  set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_ahb_regs/core_rdata* u_ahb_regs/state*}]
}

# The mux select and the core reset state enter the pll_slow domain through synchronizers.
# In narrow the core already runs on pll_slow.
if {$timing_mode ne "narrow"} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $core_clock] \
    -to [get_cells {u_clock_ctrl/u_sync_select_slow/stage[0]* u_clock_ctrl/u_sync_reset_slow/stage[0]*}]
  set_false_path -hold -from [get_clocks $core_clock] \
    -to [get_cells {u_clock_ctrl/u_sync_select_slow/stage[0]* u_clock_ctrl/u_sync_reset_slow/stage[0]*}]
}

# The mux select enters the pll_fast domain through a synchronizer. In wide the core already
# runs on pll_fast.
if {$timing_mode ne "wide"} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $core_clock] \
    -to [get_cells {u_clock_ctrl/u_sync_select_fast/stage[0]*}]
  set_false_path -hold -from [get_clocks $core_clock] -to [get_cells {u_clock_ctrl/u_sync_select_fast/stage[0]*}]
}

# The fast gate's open state enters the pll_slow domain through a synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pll_fast] \
  -to [get_cells {u_clock_ctrl/u_sync_fast_open/stage[0]*}]
set_false_path -hold -from [get_clocks pll_fast] -to [get_cells {u_clock_ctrl/u_sync_fast_open/stage[0]*}]

# The slow gate's open and parked states enter the pll_fast domain through synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pll_slow] \
  -to [get_cells {u_clock_ctrl/u_sync_slow_open/stage[0]* u_clock_ctrl/u_sync_slow_parked/stage[0]*}]
set_false_path -hold -from [get_clocks pll_slow] \
  -to [get_cells {u_clock_ctrl/u_sync_slow_open/stage[0]* u_clock_ctrl/u_sync_slow_parked/stage[0]*}]

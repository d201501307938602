# Walpolar-DFE sign-off configuration

include = "signoff/walpolar_dfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/walpolar_dfe.v"
def = "build/flow/final/walpolar_dfe.def"
gds = "build/flow/final/walpolar_dfe.gds"

# modes, main mode first
[[mode]]
name = "wide"
sdc = ["constraints/wide.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# synchronous resets, budgeted as their buses
[[timing.port]]
name = ["hresetn"]
modes = ["wide", "narrow"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = ["dfab_rst_n"]
modes = ["wide", "narrow"]
input_ns = [0.0, 0.69]

# scan inputs in the functional modes, against the clock of each chain
[[timing.port]]
name = ["scan_in*"]
modes = ["wide", "narrow"]
input_pct = [0.0, 30.0]

# data ports in shift, against scan_clk; scan_en switches between shift and capture
[[timing.port]]
name = ["scan_en", "scan_in*", "rx_*", "el_ready", "ahb_*", "hresetn", "dfab_in*", "dfab_rst_n"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*", "el_valid", "el_data*", "el_tag*", "ahb_*", "dfab_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# kit macros, with models whose ports match their views
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro_models/fakeram7_256x32.v"]

# macro clock check
# The check binds to the macro models, which the main bench must not reach, so it runs as a
# second bench of the same testbench. Every run of the main bench in design.json is repeated
# here with +macro_clocks, and a run added there must be added here too.
[[extra_bench]]
top = "walpolar_dfe_tb"
files = ["tb/walpolar_dfe_tb_pkg.sv", "tb/macro_clock_check.sv", "tb/walpolar_dfe_tb.sv"]
plusargs = [
  "+test=workload +macro_clocks",
  "+test=size512 +macro_clocks",
  "+test=size1024 +macro_clocks",
  "+test=switch +macro_clocks",
  "+test=reset_rf +macro_clocks",
  "+test=reset_core +next=bus_reset_commit,reenable_rf_reset,rf_reset_reenable +macro_clocks",
  "+test=twiddle +next=loop_commit,double_restart +macro_clocks",
  "+test=rate100 +next=backoff_clamp,window_hold +macro_clocks",
  "+test=overload +macro_clocks",
  "+test=tracking +next=reenable_readout,reenable_readout_run +macro_clocks",
  "+test=reenable +next=stop_pending,reenable_partway,reset_correction +macro_clocks",
  "+test=passthru +macro_clocks",
]

# faults that only the project's own runs reach
# The read ports of the two-unit engine exist only with NUM_BFU = 2, which no bench above may
# set, so the two-unit runs must fail on this fault while every other check passes.
[[fault]]
name = "two_unit_read_port"
patch = "tests/faults/two_unit_read_port.patch"
command = "make bench-two-units"
says = "symbol 0 word 0 is"

# unused bus inputs
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave ignores burst type, protection and lock, and tells a transfer by htrans[1] alone"

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by location after the first placement"

# spare cells
[[inserted]]
hold = { scan_en = 0, "SDF*/SI" = 0 }
stage = "layout"
reason = "the spare cells are placed after synthesis for later metal-only changes; with scan_en at 0 their clock gates stay shut and no spare output is read, and every scan input is unused, so holding it lets each spare flop, whose scan input may come from the other spare flop of its pair, be decided"

# rf FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_rf_if/write_gray", "u_rf_if/read_gray"]
reason = "the FIFO pointers are Gray coded and cross through 4-bit two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rf_if/rf_run", "u_rf_if/rf_cleared", "u_rf_if/core_run"]
reason = "the FIFO restart handshake after either reset"

[[crossing]]
scheme = "qualified"
from = ["u_rf_if/memory"]
reason = "a FIFO word is written before the write pointer passes its synchronizer and is read only behind it"

# AHB commit and access
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs/request_toggle", "u_core_regs/response_toggle"]
reason = "the request and response toggles of the commit and access handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs/request_write", "u_ahb_regs/request_address", "u_ahb_regs/request_wdata",
        "u_ahb_regs/settings_written", "u_core_regs/response_error", "u_core_regs/response_rdata"]
reason = "request words and written settings change only once the bus side has seen the core's answer, across a bus reset too, or while it sees the core in reset and no request is served. Responses stay put from their toggle until the bus side takes them on seeing it, unless a bus reset has cancelled the access"

# resets between domains
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl/u_core_rst_sync_stage2"]
to = ["u_ahb_regs/u_sync_core_ready/stage"]
reason = "the bus side follows the core reset state to answer core-served accesses with ERROR"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_core_regs/u_sync_bus_reset/stage"]
modes = ["wide", "narrow"]
reason = "the core follows the bus reset to clear its end of the access handshake"

# core clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl/slow_selected", "u_clock_ctrl/fast_open", "u_clock_ctrl/slow_open",
        "u_clock_ctrl/slow_parked", "u_clock_ctrl/u_core_rst_sync_stage2"]
reason = "the mux select, each gate's state and the core reset state are synchronized in the other PLL domain"

# asynchronous reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rf_rst_n"]
modes = ["wide", "narrow"]
reason = "asserted asynchronously and released through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rf_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers are no scan flops and keep their chains while scan_clk shifts"

# the forwarded core clock takes the uncertainty of the core clock that it forwards
[[timing.clock]]
name = ["core_clk_out"]
modes = ["wide"]
period_ns = 0.904225
uncertainty_ns = [0.008, 0.027126]

[[timing.clock]]
name = ["core_clk_out"]
modes = ["narrow"]
period_ns = 1.80845
uncertainty_ns = [0.008, 0.054253]

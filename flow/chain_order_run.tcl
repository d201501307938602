# Walpolar-DFE scan chain order on a saved checkpoint

set from_stage cts
source flow/load.tcl
set stage [expr {[info exists ::env(CHAIN_ORDER_STAGE)] ? $::env(CHAIN_ORDER_STAGE) : "chain_order"}]
file mkdir $build_dir/$stage
source flow/chain_order.tcl

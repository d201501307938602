# Walpolar-DFE scan chain order on a saved checkpoint

set from_stage cts
source flow/load.tcl
set stage [expr {[info exists ::env(CHAIN_ORDER_STAGE)] ? $::env(CHAIN_ORDER_STAGE) : "chain_order"}]
file mkdir $build_dir/$stage

# Open the spares, whose scan inputs the order rewires, as the tree stage does
keep_spares 0
source flow/chain_order.tcl

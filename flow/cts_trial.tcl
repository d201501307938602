# Walpolar-DFE clock tree trial

set from_stage place
source flow/load.tcl
set stage cts_trial
file mkdir $build_dir/$stage

# Estimate clock wires on the upper layers
set_wire_rc -clock -layer $clock_wire_layer

# Size the OR3 up, since it drives the root of the core_clk tree
set mux [sta::sta_to_db_inst [get_cells $clock_mux]]
$mux setDoNotTouch 0
$mux swapMaster [[ord::get_db] findMaster $clock_mux_cell]
$mux setDoNotTouch 1
puts "cts_trial: $clock_mux is $clock_mux_cell"

# Build the trees of every clock from its source
# The PLL wires to the mux and the mux cells are dont_touch from placement on, so the core_clk
# tree starts at the OR3. Macro clock pins stay on the register tree, where each gets a leaf of
# its own. Taken off before the tree and hung on the nearest leaves after it, they raised the
# skew to 150 ps.
puts "cts_trial: SLVT cells, root $clock_root_cell, skew at most $clock_max_skew ps"
clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root_cell -max_skew $clock_max_skew

# Legalize the clock cells
detailed_placement
check_placement -verbose -report_file_name $build_dir/$stage/placement_faults.txt

# Count the clock cells by master
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk* [$inst getName]]} {
    dict incr counts [[$inst getMaster] getName]
  }
}
puts "cts_trial: clock cells $counts"

# Time the tree with the port budgets that follow it
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Save the tree
write_db $build_dir/$stage/$design.odb
write_def $build_dir/$stage/$design.def
puts "cts_trial: checkpoint in $build_dir/$stage"
report_stage $stage 1

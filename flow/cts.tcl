# Walpolar-DFE clock tree and timing repair

set from_stage place
source flow/load.tcl
set stage cts
file mkdir $build_dir/$stage

# Estimate clock wires on the upper layers
set_wire_rc -clock -layer $clock_wire_layer

# Size the OR3 up, since it drives the root of the core_clk tree
set mux [sta::sta_to_db_inst [get_cells $clock_mux]]
$mux setDoNotTouch 0
$mux swapMaster [[ord::get_db] findMaster $clock_mux_cell]
$mux setDoNotTouch 1
puts "cts: $clock_mux is $clock_mux_cell"

# Build the trees of every clock, with the spare flops' gates as sinks of their domain's tree
keep_spares 0
source flow/macro_tree.tcl
puts "cts: SLVT cells, root $clock_root_cell, skew at most $clock_max_skew ps"
clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root_cell -max_skew $clock_max_skew
macro_tree_build

# Give each spare flop pair a leaf buffer behind its gate, as the tree builder gives the other gates
# The builder leaves a gate of two flops unbuffered, and the pairs then took their edge about 28 ps
# before the registers at FF, which cost a hold cell on most scan hops out of a pair.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster [lindex $clock_cells 0]]
set spare_leaves 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^(spare_g[0-9]+)_([a-z]+)_clk$} $name -> group label]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_${group}_$label]
  set leaf [odb::dbNet_create $block ${group}_${label}_leaf]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf
  }
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr spare_leaves
}
puts "cts: $spare_leaves spare flop pairs on a leaf buffer of their own"

# Buffer the PLL synchronizers' clocks apart from the gates
# The tree builder leaves the fixed PLL wires alone, and the synchronizers of each PLL domain hang on the
# wire from the port buffer to the clock gate, with 65 ps of clock slew at SS. A buffer of their own
# beside them keeps the gate's wire as it was, so the two source paths still match.
set block [ord::get_db_block]
set sync_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
foreach {port gate} $clock_gates {
  set gate_inst [sta::sta_to_db_inst [get_cells $gate]]
  set port_net [[$gate_inst findITerm CLK] getNet]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $gate_inst} {
      lappend sinks $iterm
    }
  }
  $port_net setDoNotTouch 0
  set buffer [odb::dbInst_create $block $sync_buffer clkbuf_${port}_sync]
  set net [odb::dbNet_create $block clknet_${port}_sync]
  $net setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  $port_net setDoNotTouch 1
  puts "cts: [llength $sinks] synchronizer clock pins of $port on their own buffer"
}
detailed_placement
source flow/scan_branches.tcl
source flow/chain_order.tcl
puts "cts: [keep_spares 1] spare cells kept"

# Count the clock cells by master
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk* [$inst getName]]} {
    dict incr counts [[$inst getMaster] getName]
  }
}
puts "cts: clock cells $counts"

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: before repair, setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]

# Repair setup
set setup_margin 5
repair_timing -setup -setup_margin $setup_margin
puts [format "cts: after setup repair, setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]

# Repair hold with a small margin
# The cap stops the repair before it pads thousands of scan and port paths. The margin covers the
# step from estimated to routed wires.
set hold_margin 10
set hold_buffer_percent 5
set cell_count [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cell_count}]
puts [format "cts: after hold repair, setup %.2f ps, hold %.2f ps, %d cells added" \
        [worst_slack -max] [worst_slack -min] $added]

# Legalize the new cells
detailed_placement
check_placement -verbose -report_file_name $build_dir/$stage/placement_faults.txt

# Save the tree
write_db $build_dir/$stage/$design.odb
write_def $build_dir/$stage/$design.def
write_verilog $build_dir/$stage/$design.v
puts "cts: checkpoint in $build_dir/$stage"
report_stage $stage 1

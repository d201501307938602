# Walpolar-DFE detailed routing

set from_stage global_route
source flow/load_scenes.tcl
source flow/routing.tcl
set stage detail_route
set dir $build_dir/$stage
file mkdir $dir
set block [ord::get_db_block]

# Take the guides of global routing
read_guides $build_dir/global_route/$design.guide
set_routing_layers -signal M2-M7 -clock M6-M7

# Fill the rows before routing, so that no decap meets a wire later
# Each Vt implant needs fill of its own flavour, decaps first
set fill_cells {
  DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
}
filler_placement $fill_cells
global_connect

# Keep the router's vias off the macro pins
set pin_blockages [block_macro_pin_edges $block]

# Route signals on M2 to M7, with the grid's M8 straps above
puts "detailed route: M2 to M7, [llength [$block getNets]] nets"
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $dir/drc.rpt -verbose 1

free_macro_pin_edges $pin_blockages

# Count what is left
detailed_route -check_only -output_drc $dir/drc_check.rpt -verbose 0
set report [open $dir/drc_check.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $dir/antenna.rpt]
set wiring [check_wiring]
puts "detailed route: $violations violations, $antennas antenna nets, $wiring wiring faults"

# Save the routed design before extraction
write_db $dir/$design.odb
write_def $dir/$design.def
write_verilog $dir/$design.v
puts "detailed route: checkpoint in $dir"

# Time every scene on the extracted wires
# Faults that the repair stage must still mend do not stop the extraction here.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
write_spef $dir/$design.spef
reread_mode_sdcs $timing_modes
report_scenes $timing_modes $dir/scenes.txt
report_checks -path_delay max -group_path_count 5 -format end > $dir/setup_ends.txt
report_checks -path_delay min -group_path_count 5 -format end > $dir/hold_ends.txt
report_checks -path_delay max > $dir/setup_path.txt

# Keep the figures of the stage
set file [open $dir/report.txt w]
puts $file "router violations    $violations"
puts $file "antenna nets         $antennas"
puts $file "wiring faults        $wiring"
close $file

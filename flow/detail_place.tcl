# Walpolar-DFE repair and detailed placement

set from_stage scan_stitch
source flow/load.tcl
set stage place
file mkdir $build_dir/$stage

# Buffer every port that switches
buffer_ports -inputs -outputs

# Buffer long and heavy nets, scan_en among them
# The margins cover the step from estimated to extracted wires, which put 21 pins 5 ps over the
# Liberty slew limit in the first routed layout.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set enable_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
puts "place: $scan_enable_port drives [llength [$enable_net getITerms]] pins after repair"

# Legalize and refine
detailed_placement
improve_placement
check_placement -verbose -report_file_name $build_dir/$stage/placement_faults.txt
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Save the placement
write_db $build_dir/$stage/$design.odb
write_def $build_dir/$stage/$design.def
write_verilog $build_dir/$stage/$design.v
puts "place: checkpoint in $build_dir/$stage"
report_stage $stage 1

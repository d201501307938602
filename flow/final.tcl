# Walpolar-DFE final views

set from_stage route_eco
source flow/load_scenes.tcl
set stage final
set dir $build_dir/$stage
file mkdir $dir
set block [ord::get_db_block]

# Join every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose -report_file_name $dir/placement_faults.txt

# Write the final layout and netlist
write_db $dir/$design.odb
write_def $dir/$design.def
write_verilog $dir/$design.v
puts "final: layout in $dir"

# Count the router's violations and time every scene on the extracted wires
detailed_route -check_only -output_drc $dir/drc.rpt -verbose 0
set report [open $dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $dir/antenna.rpt]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $dir/$design.spef
reread_mode_sdcs $timing_modes
report_scenes $timing_modes $dir/scenes.txt
set file [open $dir/report.txt w]
puts $file "router violations    $violations"
puts $file "antenna nets         $antennas"
close $file

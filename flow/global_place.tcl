# Walpolar-DFE global placement

set from_stage scan_swap
source flow/load.tcl
set stage global_place
file mkdir $build_dir/$stage

# Place for timing
puts "global_place: density $place_density"
global_placement -timing_driven -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right

# Save the placement
write_db $build_dir/$stage/$design.odb
write_def $build_dir/$stage/$design.def
puts "global_place: checkpoint in $build_dir/$stage"
report_stage $stage 1

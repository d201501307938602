# Load a checkpoint with every mode at both corners

source flow/settings.tcl
source flow/reports.tcl
source flow/scenes.tcl

# Read the libraries of both corners and the previous stage
read_scene_libraries
puts "load: $build_dir/$from_stage/$design.odb"
read_db $build_dir/$from_stage/$design.odb
set_dont_use $dont_use_cells

# Constrain wide, narrow and shift, each at SS and FF
set timing_modes {wide narrow shift}
define_mode_scenes $timing_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

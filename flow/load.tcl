# Load a checkpoint

source flow/settings.tcl
source flow/reports.tcl

# Read the libraries and the previous stage
foreach lib $slow_libs {
  read_liberty $lib
}
puts "load: $build_dir/$from_stage/$design.odb"
read_db $build_dir/$from_stage/$design.odb
set_dont_use $dont_use_cells

# Constrain in the wide mode, unless the stage still changes cells
if {![info exists defer_constraints]} {
  read_sdc $mode_sdc
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

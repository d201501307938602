# Walpolar-DFE hand-off views of one corner

source flow/settings.tcl
source flow/scenes.tcl
set corner $::env(HANDOFF_CORNER)
set dir $build_dir/handoff
file mkdir $dir
set libraries [dict get [list ss $slow_scene_libs ff $fast_scene_libs] $corner]
puts "handoff: $corner corner"

# Read one corner's libraries alone, so its views get none of the other's delays
foreach lib $libraries {
  read_liberty $lib
}
read_db $build_dir/final/$design.odb
read_spef -name final $build_dir/final/$design.spef

# Write the timing view of each mode
# The integrating level drives the ports itself, so the block's own driver assumption is taken out
# by a zero input transition, which replaces set_driving_cell.
set ::clock_tree_built 1
set modes {wide narrow shift}
foreach mode $modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
  set_input_transition 0 [all_inputs]
  define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef final
}
foreach mode $modes {
  set_mode $mode
  write_timing_model -scene ${mode}_$corner -library_name ${design}_${mode}_$corner \
    $dir/${design}_${mode}_$corner.lib
  puts "handoff: $dir/${design}_${mode}_$corner.lib"
}

# Write the constraints and the abstract once, with the slow corner
if {$corner eq "ss"} {
  foreach mode $modes {
    write_sdc -mode $mode $dir/${design}_$mode.sdc
  }
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
  puts "handoff: constraints and abstract in $dir"
}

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

# Open or keep the spare cells
# They stay dont_touch between stages, so no repair, resizing or removal reaches them, and are opened only
# while a stage wires their scan and clock pins.
proc keep_spares {kept} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      $inst setDoNotTouch $kept
      incr count
    }
  }
  return $count
}

# Split points {x y ...} at the median of their wider spread until each part holds at most $size
proc split_points {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size] \
            [split_points [lrange $sorted $half end] $size]]
}

# Stage timing by mode

source flow/settings.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set dir $build_dir/$stage
puts "stage timing: $stage in $mode at SS"

# Read the libraries and the stage
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $dir/$design.odb

# Constrain in this mode with the built tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Take the stage's global route estimate, else estimate from the placement
# Global routing writes the same estimate once a scene, under the scene's name.
set spef $dir/$design.spef
if {![file exists $spef]} {
  set spef $dir/${design}_${mode}_ss.spef
}
if {[file exists $spef]} {
  read_spef $spef
  set wires "wires from global routing"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}

# Report the worst paths and the totals
report_checks -path_delay max -group_path_count 5 -format end > $dir/setup_ends_$mode.txt
report_checks -path_delay min -group_path_count 5 -format end > $dir/hold_ends_$mode.txt
set file [open $dir/timing_$mode.txt w]
foreach {label check} {setup -max hold -min} {
  set worst [worst_slack $check]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    error "stage timing: no $label slack in $mode"
  }
  set line [format "%-7s %-5s worst slack %9.2f ps  TNS %12.2f ps  (propagated clocks, %s)" \
              $mode $label $worst [total_negative_slack $check] $wires]
  puts "  $line"
  puts $file $line
}
close $file

# Placed timing by mode

source flow/settings.tcl
set mode $::env(TIMING_MODE)
set dir $build_dir/place
puts "mode timing: $mode at SS on the placed design"

# Read the libraries and the placed design
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $dir/$design.odb

# Constrain in this mode and estimate the wires
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Report the worst paths and the totals
report_checks -path_delay max -group_path_count 5 -format end > $dir/setup_ends_$mode.txt
report_checks -path_delay min -group_path_count 5 -format end > $dir/hold_ends_$mode.txt
set file [open $dir/timing_$mode.txt w]
foreach {label check} {setup -max hold -min} {
  set line [format "%-7s %-5s worst slack %9.2f ps  TNS %12.2f ps  (ideal clocks, wires estimated from placement)" \
              $mode $label [worst_slack $check] [total_negative_slack $check]]
  puts "  $line"
  puts $file $line
}
close $file

# Walpolar-DFE macro clock gates

source flow/settings.tcl
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set layout [setting GATE_LAYOUT $build_dir/cts_trial/$design.odb]
set report_dir [setting GATE_REPORT_DIR $build_dir/cts_trial]
set spef [setting GATE_SPEF ""]
file mkdir $report_dir

# Read the tree in the wide mode at SS
foreach lib $slow_libs {
  read_liberty $lib
}
puts "macro gates: $layout, wide mode at SS"
read_db $layout
set ::clock_tree_built 1
read_sdc $mode_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Spoil the layout in memory for the self-test: clock one macro pin from ahead of its gate
if {[setting GATE_SPOIL 0] eq "enable"} {
  set name [lindex $bank_macros(0) 0]
  set macro [[ord::get_db_block] findInst $name]
  set gate [[ord::get_db_block] findInst [file dirname $name]/u_read_gate/g_latched.u_icg]
  set pin [$gate findITerm ENA]
  $pin disconnect
  $pin connect [[$macro findITerm wen_in] getNet]
  puts "macro gates: spoiled, the gate of $name/rclk opens on the write enable"
} elseif {[setting GATE_SPOIL 0]} {
  set name [lindex $bank_macros(0) 0]
  set macro [[ord::get_db_block] findInst $name]
  set gate [[ord::get_db_block] findInst [file dirname $name]/u_read_gate/g_latched.u_icg]
  set clock_net [[$gate findITerm CLK] getNet]
  set pin [$macro findITerm rclk]
  $pin disconnect
  $pin connect $clock_net
  puts "macro gates: spoiled, $name/rclk is clocked from ahead of its gate"
}

# Read a late rising arrival and a slack, failing on a pin that has none
proc figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "macro gates: no $property at [get_full_name $pin]"
  }
  return $value
}

# Find the register behind a pin, through buffers and delay cells
proc source_of {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set steps 0
  while {$steps < 40} {
    set master [get_property [get_property $driver instance] ref_name]
    set input [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
    set before [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[regexp {^(BUF|HB)} $master]} {
      set driver $before
    } elseif {[regexp {^INV} $master] && [regexp {^INV} [get_property [get_property $before instance] ref_name]]} {
      # Step over an inverter pair, which timing repair puts in as a buffer
      set input [get_pins -of_objects [get_property $before instance] -filter "direction == input"]
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    } else {
      break
    }
    incr steps
  }
  return [get_full_name $driver]
}

# Find the gate ahead of each macro clock pin
set clock_pins {fakeregfile_128x64 {rclk wclk} fakeram_256x64 {clk} fakeram7_256x32 {clk}}
set enable_pins {rclk ren_in wclk wen_in clk ce_in}
set rows {}
foreach name [concat $capture_macros $bank_macros(0) $bank_macros(1) $twiddle_macros] {
  set macro [get_cells $name]
  set master [get_property $macro ref_name]
  foreach pin_name [dict get $clock_pins $master] {
    set pin [get_pins $name/$pin_name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set gate [get_property $driver instance]
    set gate_master [get_property $gate ref_name]
    set buffers 0
    while {[regexp {^(BUF|INV)} $gate_master] && $buffers < 8} {
      set input [get_pins -of_objects $gate -filter "direction == input"]
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      set gate [get_property $driver instance]
      set gate_master [get_property $gate ref_name]
      incr buffers
    }
    if {![string match ICG* $gate_master]} {
      error "macro gates: $name/$pin_name is driven by [get_full_name $driver] ($gate_master), not a clock gate"
    }
    set gate_name [get_full_name $gate]

    # The gate must open on the macro port's own enable, so that it passes exactly the access edges
    set enable_source [source_of [get_pins $gate_name/ENA]]
    set port_source [source_of [get_pins $name/[dict get $enable_pins $pin_name]]]
    if {$enable_source ne $port_source} {
      error "macro gates: the gate of $name/$pin_name opens on $enable_source, not on the port's enable $port_source"
    }
    set gate_clock [figure [get_pins $gate_name/CLK] arrival_max_rise]
    set macro_clock [figure $pin arrival_max_rise]
    set enable_slack [figure [get_pins $gate_name/ENA] slack_max]
    lappend rows [list $name/$pin_name $gate_clock $macro_clock $enable_slack $buffers]
  }
}
if {[llength $rows] != 38} {
  error "macro gates: [llength $rows] gated macro clock pins, expected 38"
}

# Report each pin, and the spread over all of them
set file [open $report_dir/macro_gates.txt w]
puts $file [format "%-40s %10s %10s %10s %12s %8s" "macro clock pin" "gate ps" "macro ps" "to macro" "enable slack" "buffers"]
set delays {}
set slacks {}
set arrivals {}
foreach row $rows {
  lassign $row pin gate_clock macro_clock enable_slack buffers
  set delay [expr {$macro_clock - $gate_clock}]
  lappend delays $delay
  lappend slacks $enable_slack
  lappend arrivals $macro_clock
  puts $file [format "%-40s %10.1f %10.1f %10.1f %12.1f %8d" $pin $gate_clock $macro_clock $delay $enable_slack $buffers]
}
close $file
set delays [lsort -real $delays]
set slacks [lsort -real $slacks]
set arrivals [lsort -real $arrivals]
puts [format "macro gates: 38 gated pins, macro clock %.1f to %.1f ps, gate to macro %.1f to %.1f ps" \
        [lindex $arrivals 0] [lindex $arrivals end] [lindex $delays 0] [lindex $delays end]]
puts [format "macro gates: worst enable setup slack %.1f ps" [lindex $slacks 0]]
puts "macro gates: each pin in $report_dir/macro_gates.txt"
if {[lindex $slacks 0] < 0} {
  puts "macro gates: FAIL an enable misses setup at its gate"
  exit 1
}

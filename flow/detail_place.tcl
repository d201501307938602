# Walpolar-DFE repair and detailed placement

set from_stage scan_stitch
source flow/load.tcl
set stage place
file mkdir $build_dir/$stage

# Buffer every port that switches
buffer_ports -inputs -outputs

# Buffer the outputs that buffer_ports leaves out
# core_clk_out is a clock, and case analysis holds the scan outputs in the functional modes, yet each
# needs a buffer of its own between the logic and the pin.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ne "core_clk_out" && ![string match $scan_out_port* $name]} {
    continue
  }
  # The logic keeps its net under a new name, and the port gets a net of its own name
  set logic_net [$bterm getNet]
  set label [regsub -all {[^A-Za-z0-9]+} $name _]
  $logic_net rename ${label}_logic
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$label]
  set port_net [odb::dbNet_create $block $name]
  $bterm connect $port_net
  [$buffer findITerm A] connect $logic_net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}
global_connect

# Buffer test_mode and size up the inverters that it drives, since constants keep their nets out of repair
set test_box [[$block findBTerm test_mode] getBBox]
set test_buffer [insert_buffer -net test_mode -buffer_cell BUFx6f_ASAP7_75t_R -buffer_name test_mode_buffer \
                   -net_name test_mode_buffered -location [list [expr {double([$test_box xMin]) / $dbu}] \
                                                            [expr {double([$test_box yMin]) / $dbu + 1.0}]]]
set strong_inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_R]
foreach iterm [[[[sta::sta_to_db_inst $test_buffer] findITerm Y] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_inverter
  }
}

# Plan the scan_en tree from the SE pins' places, the spares' pins included
keep_spares 0
# Buffers and nets take different names, since a net named as an instance loses its parasitics in the
# sign-off extraction.
# Case analysis holds scan_en in the functional modes, so the stage's repair never sees the net. Leaves
# of at most 44 SE pins, then 16 and 4 buffers a driver, keep every level's slew far below the limit.
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# Take out the buffers that placement's repair hung on scan_en, and keep each pin's polarity
set pending [list [list $enable_net 0]]
set loads {}
set old_cells {}
set old_nets {}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      lappend old_cells $inst
      lappend old_nets $output
      lappend pending [list $output [expr {$inverted ^ [string match INV* $master]}]]
    } elseif {$inverted} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] takes $scan_enable_port inverted"
    } else {
      set box [$inst getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts "place: $scan_enable_port drives [llength $loads] pins, [llength $old_cells] buffers taken out"
set enable_levels {
  1 44 BUFx4f_ASAP7_75t_R
  2 16 BUFx6f_ASAP7_75t_R
  3 4 BUFx12f_ASAP7_75t_R
}
foreach {level fanout cell} $enable_levels {
  set master [[ord::get_db] findMaster $cell]
  set drivers {}
  set index 0
  foreach part [split_points $loads $fanout] {
    set buffer [odb::dbInst_create $block $master ${scan_enable_port}_buffer_${level}_$index]
    set net [odb::dbNet_create $block ${scan_enable_port}_tree_${level}_$index]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $part {
      lassign $load load_x load_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $part]}]
    set y [expr {$y / [llength $part]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "place: $scan_enable_port tree level $level has $index $cell"
  set loads $drivers
}

# Drive the tree's top from a buffer at the port
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] ${scan_enable_port}_buffer_root]
set root_net [odb::dbNet_create $block ${scan_enable_port}_tree_root]
[$root findITerm A] connect $enable_net
[$root findITerm Y] connect $root_net
foreach load $loads {
  [lindex $load 2] connect $root_net
}
set enable_box [[$block findBTerm $scan_enable_port] getBBox]
$root setLocation [$enable_box xMin] [expr {[$enable_box yMax] + round($dbu)}]
$root setPlacementStatus PLACED
global_connect
puts "place: [keep_spares 1] spare cells kept"

# Buffer long and heavy nets
# The margins cover the step from estimated to extracted wires, which put 21 pins 5 ps over the
# Liberty slew limit in the first routed layout.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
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

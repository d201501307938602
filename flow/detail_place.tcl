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

# Buffer long and heavy nets, scan_en among them
# The margins cover the step from estimated to extracted wires, which put 21 pins 5 ps over the
# Liberty slew limit in the first routed layout.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set enable_net [[$block findBTerm $scan_enable_port] getNet]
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

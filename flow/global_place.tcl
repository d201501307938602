# Walpolar-DFE global placement

set from_stage spare_cells
source flow/load.tcl
set stage global_place
file mkdir $build_dir/$stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc find_inst {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "global_place: $name not found in the netlist"
  }
  return [sta::sta_to_db_inst $cell]
}

# Fix a cell on the free sites nearest to x in the row that holds y
proc fix_cell {inst x y {mirror 0}} {
  set width [[$inst getMaster] getWidth]
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set busy {}
    foreach other [$::block getInsts] {
      set other_box [$other getBBox]
      if {[$other isPlaced] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        lappend busy [list [$other_box xMin] [$other_box xMax]]
      }
    }
    set step [[$row getSite] getWidth]
    set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $step) * $step}]
    for {set offset 0} {$offset < 100} {incr offset} {
      foreach candidate [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
        set free [expr {$candidate >= [$box xMin] && $candidate + $width <= [$box xMax]}]
        foreach span $busy {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set free 0
          }
        }
        if {!$free} {
          continue
        }
        set orient [$row getOrient]
        if {$mirror} {
          set orient [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]
        }
        $inst setOrient $orient
        $inst setLocation $candidate [$box yMin]
        $inst setPlacementStatus FIRM
        return [format "%.3f %.3f %s" [microns $candidate] [microns [$box yMin]] $orient]
      }
    }
  }
  error "global_place: no free sites for [$inst getName] near [microns $x] [microns $y]"
}
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]

# Buffer each PLL clock beside its pin, mirrored about the centre
set kept {}
foreach pin $pll_pins side {-1 1} {
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $pll_port_buffer -net $pin -buffer_name ${pin}_port \
                                     -net_name ${pin}_port]]
  set width [microns [[$buffer getMaster] getWidth]]
  set x [expr {$side < 0 ? $centre_x - $pll_pin_gap / 2 - $width : $centre_x + $pll_pin_gap / 2}]
  puts "global_place: port buffer of $pin at [fix_cell $buffer $x [microns [$core yMin]] [expr {$side > 0}]]"
  lappend kept [$buffer getName] [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]
}

# Stand the clock gates side by side at the die centre, the OR3 above them
foreach {pin name} $clock_gates side {-1 1} {
  set gate [find_inst $name]
  set width [microns [[$gate getMaster] getWidth]]
  set x [expr {$side < 0 ? $centre_x - $site_width - $width : $centre_x + $site_width}]
  puts "global_place: $name at [fix_cell $gate $x $centre_y [expr {$side > 0}]]"
  lappend kept $name
}
set mux [find_inst $clock_mux]
set width [microns [[$mux getMaster] getWidth]]
puts "global_place: $clock_mux at [fix_cell $mux [expr {$centre_x - $width / 2}] [expr {$centre_y + $row_height}]]"
lappend kept $clock_mux
set_dont_touch $kept

# Find the edges of the macro field
proc bounds {names} {
  set boxes {}
  foreach name $names {
    set box [[find_inst $name] getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
            [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
            [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
            [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
  core_x1 core_y1 core_x2 core_y2
lassign [bounds $capture_macros] capture_x1 capture_y1
lassign [bounds $bank_macros(0)] bank_x1 - - bank0_y2
lassign [bounds $bank_macros(1)] - bank1_y1 - bank1_y2
lassign [bounds $twiddle_macros] twiddle_x1

# Outline the units as the floorplan places them
set column_x1 [expr {$core_x1 + $passthru_column}]
set column_x2 [expr {$core_x2 - $passthru_column}]
set unit_boxes [dict create \
  passthru_in  [list $core_x1 $core_y1 $column_x1 $core_y2] \
  passthru_out [list $column_x2 $core_y1 $core_x2 $core_y2] \
  north        [list $column_x1 [expr {$bank1_y2 + $macro_halo}] $column_x2 $core_y2] \
  south_west   [list $column_x1 $core_y1 [expr {$bank_x1 - $macro_halo}] [expr {$capture_y1 - $macro_halo}]] \
  band         [list $bank_x1 [expr {$bank0_y2 + $macro_halo}] [expr {$twiddle_x1 - $macro_halo}] \
                  [expr {$bank1_y1 - $macro_halo}]]]

# Fence each unit that fits in its box
# Four butterfly units overfill the band between the bank rows. Fenced into it and the south band,
# they lost about 70 ps in trials, so a unit that overfills its box is left to the placer.
set cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit patterns} $unit_cells {
    if {[regexp [join $patterns |] $name]} {
      dict lappend cells $unit $inst
      break
    }
  }
}
foreach {unit patterns} $unit_cells {
  lassign [dict get $unit_boxes $unit] x1 y1 x2 y2
  set area 0.0
  foreach inst [dict get $cells $unit] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set fill [expr {$area / ($x2 - $x1) / ($y2 - $y1)}]
  set summary [format "%-12s %6d cells, %7.1f um2, %3.0f%% of %.2f %.2f %.2f %.2f" $unit \
                 [llength [dict get $cells $unit]] $area [expr {100 * $fill}] $x1 $y1 $x2 $y2]
  if {$fill > $fence_fill_max} {
    puts [format "global_place: %s, over %.0f%%, not fenced" $summary [expr {100 * $fence_fill_max}]]
    continue
  }
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $unit]
  foreach inst [dict get $cells $unit] {
    $group addInst $inst
  }
  puts "global_place: $summary, fenced"
}

# Place for timing
puts "global_place: density $place_density"
global_placement -timing_driven -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right

# Save the placement
write_db $build_dir/$stage/$design.odb
write_def $build_dir/$stage/$design.def
puts "global_place: checkpoint in $build_dir/$stage"
report_stage $stage 1

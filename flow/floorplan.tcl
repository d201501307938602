# Walpolar-DFE floorplan

source flow/settings.tcl
source flow/reports.tcl
set stage floorplan
file mkdir $build_dir/$stage

# Read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $mode_sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Find the scan twin of each flop
set db [ord::get_db]
set twin_area [dict create]
foreach {flop twin} $scan_twins {
  foreach flavour {R L SL} {
    set scan_master [$db findMaster ${twin}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "floorplan: scan twin ${twin}_ASAP7_75t_$flavour is missing"
    }
    dict set twin_area ${flop}_ASAP7_75t_$flavour \
      [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
  }
}

# Size the core from the scan-mapped netlist
set cell_area 0.0
set flop_area 0.0
set scan_area 0.0
set macro_area 0.0
set macros {}
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[dict exists $twin_area [$master getName]]} {
    set flop_area [expr {$flop_area + $area}]
    set scan_area [expr {$scan_area + [dict get $twin_area [$master getName]]}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set sized_area [expr {$cell_area + $scan_area + $macro_area}]
set core_target [expr {$sized_area / $core_utilization}]
lassign $core_size core_width core_height
set core_area [expr {$core_width * $core_height}]
puts "floorplan: core size"
puts [format "  other cells          %10.2f um2" $cell_area]
puts [format "  flops as synthesized %10.2f um2 (%d flops)" $flop_area $flop_count]
puts [format "  flops as scan twins  %10.2f um2" $scan_area]
puts [format "  macros               %10.2f um2 (%d macros)" $macro_area [llength $macros]]
puts [format "  sized area           %10.2f um2" $sized_area]
puts [format "  core at %.0f%%         %10.2f um2" [expr {100 * $core_utilization}] $core_target]
puts [format "  core %.3f x %.3f um = %.2f um2, aspect %.4f, utilization %.2f%%" \
        $core_width $core_height $core_area [expr {$core_width / $core_height}] \
        [expr {100 * $sized_area / $core_area}]]
if {[llength $macros] != 22} {
  error "floorplan: found [llength $macros] macros, expected 22"
}

# Make the die, rows and tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] \
                [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the macros by name
proc find_macro {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "floorplan: macro $name not found in the netlist"
  }
  return [sta::sta_to_db_inst $cell]
}
proc macro_size {name} {
  set master [[find_macro $name] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [macro_size [lindex $bank_macros(0) 0]] bank_width bank_height
lassign [macro_size [lindex $capture_macros 0]] capture_width capture_height
lassign [macro_size [lindex $twiddle_macros 0]] twiddle_width twiddle_height

# Check the vertical budget
set band_height [expr {max($butterfly_band_min, $twiddle_height + 2 * $macro_halo)}]
set bank_stack [expr {2 * $bank_height + $band_height}]
set capture_stack [expr {2 * $capture_height + 2 * $macro_halo}]
set bank_south [snap [expr {$core_margin + ($core_height - $bank_stack) / 2}] $macro_grid_y]
set bank_north [expr {$bank_south + $bank_stack}]
set capture_north [expr {$bank_north}]
set capture_south [expr {$capture_north - $capture_stack}]
set south_band [expr {$bank_south - $core_margin - $macro_halo}]
set north_band [expr {$core_margin + $core_height - $bank_north - $macro_halo}]
set capture_south_band [expr {$capture_south - $core_margin - $macro_halo}]
puts "floorplan: vertical budget"
puts [format "  core height                 %8.3f um" $core_height]
puts [format "  north band                  %8.3f um" $north_band]
puts [format "  bank 1 row                  %8.3f um" $bank_height]
puts [format "  butterfly band with twiddle %8.3f um (twiddle %.3f + 2 halos of %.1f)" \
        $band_height $twiddle_height $macro_halo]
puts [format "  bank 0 row                  %8.3f um" $bank_height]
puts [format "  south band                  %8.3f um" $south_band]
puts [format "  capture column              %8.3f um, %.3f um free below it" $capture_stack $capture_south_band]
foreach {label room} [list north $north_band south $south_band "south-west" $capture_south_band] {
  if {$room < $edge_band_min} {
    error "floorplan: the macro stack leaves $room um at the $label side, less than $edge_band_min um"
  }
}

# Check the horizontal budget
# Back-to-back macros stand apart by more than the M4 spacing of their wide supply stubs (72 nm), and on sites
set pair_gap [snap_up 0.1 $macro_grid_x]
set pair_width [snap_up [expr {2 * $bank_width + $pair_gap}] $macro_grid_x]
set bank_row_width [expr {4 * $pair_width + 3 * $pin_channel}]
set capture_block_width [snap_up [expr {2 * $capture_width + $pair_gap}] $macro_grid_x]
set field_width [expr {$pin_channel + $capture_block_width + $pin_channel + $bank_row_width + $pin_channel}]
set field_west [snap [expr {$core_margin + ($core_width - $field_width) / 2}] $macro_grid_x]
set capture_west [expr {$field_west + $pin_channel}]
set bank_west [snap [expr {$capture_west + $capture_block_width + $pin_channel}] $macro_grid_x]
set bank_east [expr {$bank_west + $bank_row_width}]
set west_band [expr {$capture_west - $core_margin}]
set east_band [expr {$core_margin + $core_width - $bank_east}]
set twiddle_room [expr {$bank_row_width - 2 * $twiddle_width - 2 * $pin_channel}]
puts "floorplan: horizontal budget"
puts [format "  core width                  %8.3f um" $core_width]
puts [format "  west band                   %8.3f um (with the capture pin channel of %.3f)" $west_band $pin_channel]
puts [format "  capture block               %8.3f um" $capture_block_width]
puts [format "  channel to banks            %8.3f um" $pin_channel]
puts [format "  bank row                    %8.3f um (4 pairs of %.3f, 3 channels)" $bank_row_width $pair_width]
puts [format "  east band                   %8.3f um (with the bank pin channel of %.3f)" $east_band $pin_channel]
puts [format "  butterflies beside twiddles %8.3f um" $twiddle_room]
foreach {label room} [list west $west_band east $east_band butterfly $twiddle_room] {
  if {$room < $edge_band_min} {
    error "floorplan: the macro field leaves $room um at the $label side, less than $edge_band_min um"
  }
}

# Place the macros on the grid
set placed {}
proc put_macro {name x y orientation} {
  set x [snap_up $x $::macro_grid_x]
  set y [snap $y $::macro_grid_y]
  set inst [find_macro $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  lappend ::placed [list $name $x $y $orientation]
  return [expr {$x + [lindex [macro_size $name] 0]}]
}
foreach bank {0 1} {
  set y [expr {$bank == 0 ? $bank_south : $bank_north - $bank_height}]
  set x $bank_west
  foreach name $bank_macros($bank) orientation {R0 MY R0 MY R0 MY R0 MY} {
    set x [put_macro $name $x $y $orientation]
    set x [expr {$x + ($orientation eq "MY" ? $pin_channel : $pair_gap)}]
  }
}
set twiddle_y [expr {$bank_south + $bank_height + ($band_height - $twiddle_height) / 2}]
set twiddle_east [expr {$bank_east - $twiddle_width}]
put_macro [lindex $twiddle_macros 1] $twiddle_east $twiddle_y R0
put_macro [lindex $twiddle_macros 0] [expr {$twiddle_east - $pin_channel - $twiddle_width}] $twiddle_y R0
foreach name $capture_macros orientation {R0 MY R0 MY} row {1 1 0 0} {
  if {$orientation eq "R0"} {
    set x $capture_west
  }
  set y [expr {$capture_south + $row * ($capture_height + 2 * $macro_halo)}]
  set x [expr {[put_macro $name $x $y $orientation] + $pair_gap}]
}
puts "floorplan: macros"
foreach entry $placed {
  lassign $entry name x y orientation
  puts [format "  %-34s %9.3f %9.3f %s" $name $x $y $orientation]
}

# Keep halos around the macros
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Block the narrow gaps that hold no pins
proc block {x1 y1 x2 y2 {soft 0}} {
  if {$x2 - $x1 < 0.1 || $y2 - $y1 < 0.1} {
    return
  }
  if {$soft} {
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  } else {
    create_blockage -region [list $x1 $y1 $x2 $y2]
  }
}
set band_south [expr {$bank_south + $bank_height}]
set band_north [expr {$bank_north - $bank_height}]
set twiddle_west [expr {$twiddle_east - $pin_channel - $twiddle_width}]
block $twiddle_west $band_south $bank_east [expr {$twiddle_y - $macro_halo}]
block $twiddle_west [expr {$twiddle_y + $twiddle_height + $macro_halo}] $bank_east $band_north
block $capture_west [expr {$capture_south + $capture_height}] [expr {$capture_west + $capture_block_width}] \
  [expr {$capture_south + $capture_height + 2 * $macro_halo}]

# Keep the placer out of the pin channels, but leave room for buffers
foreach bank {0 1} {
  set y [expr {$bank == 0 ? $bank_south : $bank_north - $bank_height}]
  for {set pair 0} {$pair <= 4} {incr pair} {
    set x [expr {$bank_west + $pair * ($pair_width + $pin_channel) - $pin_channel}]
    block [expr {$x + $macro_halo}] $y [expr {$x + $pin_channel - $macro_halo}] [expr {$y + $bank_height}] 1
  }
}
block [expr {$twiddle_west + $twiddle_width + $macro_halo}] $twiddle_y \
  [expr {$twiddle_east - $macro_halo}] [expr {$twiddle_y + $twiddle_height}] 1

# Read the pin file
# Every signal pin comes from the file, so that the pin order of release 1.2 holds across netlist changes.
# A new port gets a new row on its interface's edge, and the pin placer never runs.
if {![file exists $pin_file]} {
  error "floorplan: no pin file at $pin_file"
}
set tech [ord::get_db_tech]
set rows [dict create]
set problems {}
set handle [open $pin_file]
set line_number 0
set header ""
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  if {$header eq ""} {
    set header $fields
    if {$header ne {pin direction edge layer x_um y_um width_um height_um interface}} {
      error "floorplan: $pin_file line $line_number has the columns {$header}, not those of a pin file"
    }
    continue
  }
  if {[llength $fields] != 9} {
    error "floorplan: $pin_file line $line_number has [llength $fields] fields, 9 expected: $line"
  }
  lassign $fields name direction edge layer x y width height
  foreach value [list $x $y $width $height] {
    if {![string is double -strict $value]} {
      error "floorplan: $pin_file line $line_number has the number '$value': $line"
    }
  }
  if {[dict exists $rows $name]} {
    lappend problems "$name is listed twice (line $line_number)"
    continue
  }
  dict set rows $name [list $line_number $direction $edge $layer $x $y $width $height]
}
close $handle
puts "floorplan: [dict size $rows] pins in $pin_file"

# Match the rows and the ports by name
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $rows $name]} {
    lappend problems "port $name has no row"
  } elseif {[lindex [dict get $rows $name] 1] ne [string tolower [$bterm getIoType]]} {
    lappend problems "port $name is an [string tolower [$bterm getIoType]], its row says [lindex [dict get $rows $name] 1]"
  }
}
dict for {name row} $rows {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend problems "line [lindex $row 0] names $name, which is no port of $design"
  }
}

# Check each pin against its edge and its layer's tracks
set die [$block getDieArea]
set shapes [dict create]
dict for {name row} $rows {
  lassign $row line_number direction edge layer x y width height
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
    lappend problems "$name is on $layer, which is no routing layer"
    continue
  }
  set x1 [expr {round(($x - $width / 2) * $dbu)}]
  set y1 [expr {round(($y - $height / 2) * $dbu)}]
  set x2 [expr {round(($x + $width / 2) * $dbu)}]
  set y2 [expr {round(($y + $height / 2) * $dbu)}]
  set touches [dict create south [expr {$y1 == [$die yMin]}] north [expr {$y2 == [$die yMax]}] \
                 west [expr {$x1 == [$die xMin]}] east [expr {$x2 == [$die xMax]}]]
  if {![dict exists $touches $edge] || ![dict get $touches $edge]} {
    lappend problems "$name does not reach the $edge edge of the die"
    continue
  }
  set vertical [expr {$edge in {north south}}]
  if {[$tech_layer getDirection] ne [expr {$vertical ? "VERTICAL" : "HORIZONTAL"}]} {
    lappend problems "$name on the $edge edge is on $layer, which runs [string tolower [$tech_layer getDirection]]"
    continue
  }
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set centre [expr {$vertical ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
  if {($x1 + $x2) % 2 || ($y1 + $y2) % 2 || [lsearch -integer -sorted $tracks $centre] < 0} {
    lappend problems "$name at $x, $y um is off the $layer tracks"
    continue
  }
  dict lappend shapes $layer [list $x1 $y1 $x2 $y2 $name]
}

# Check that no two pins on one layer overlap or touch
dict for {layer boxes} $shapes {
  set boxes [lsort -integer -index 0 $boxes]
  for {set index 0} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes $index] ax1 ay1 ax2 ay2 a_name
    for {set other [expr {$index + 1}]} {$other < [llength $boxes]} {incr other} {
      lassign [lindex $boxes $other] bx1 by1 bx2 by2 b_name
      if {$bx1 > $ax2} {
        break
      }
      if {$by1 <= $ay2 && $by2 >= $ay1} {
        lappend problems "$a_name and $b_name overlap on $layer"
      }
    }
  }
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "floorplan: ERROR pin file: $problem"
  }
  error "floorplan: $pin_file does not fit the netlist or the die ([llength $problems] problems)"
}

# Place every pin from its row
dict for {name row} $rows {
  lassign $row line_number direction edge layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# Check that the pins landed exactly on their rows
set moved 0
dict for {layer boxes} $shapes {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2 name
    set placed [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes]
    set placed [lindex $placed 0]
    if {[list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]] ne [list $x1 $y1 $x2 $y2]} {
      puts "floorplan: ERROR $name landed at [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax], row says $x1 $y1 $x2 $y2"
      incr moved
    }
  }
}
if {$moved > 0} {
  error "floorplan: $moved pins did not land on their rows"
}

# Report the pins by edge
set counts [dict create]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [expr {$y < 0.5 ? "bottom" : $y > $die_height - 0.5 ? "top" : $x < 0.5 ? "left" : "right"}]
  dict incr counts $edge
}
puts "floorplan: pins by edge $counts"

# Save the floorplan
write_db $build_dir/$stage/$design.odb
write_def $build_dir/$stage/$design.def
puts "floorplan: checkpoint in $build_dir/$stage"
report_stage $stage 0

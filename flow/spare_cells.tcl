# Walpolar-DFE spare cells

set from_stage scan_swap
set defer_constraints 1
source flow/load.tcl
set stage spare_cells
file mkdir $build_dir/$stage

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
  core_x1 core_y1 core_x2 core_y2

# Find the standard-cell area: the core less the pass-through columns and the macros with their halos
set column_x1 [expr {$core_x1 + $passthru_column}]
set column_x2 [expr {$core_x2 - $passthru_column}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
                           [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
  }
}
puts "spare_cells: core $core_x1 $core_y1 $core_x2 $core_y2, [llength $macro_boxes] macros"
proc is_free {x y} {
  if {$x < $::column_x1 || $x > $::column_x2 || $y < $::core_y1 || $y > $::core_y2} {
    return 0
  }
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 0
    }
  }
  return 1
}

# Sample the area that logic can take on a grid, the columns included
set step $spare_sample_step
set samples {}
set candidates {}
for {set y [expr {$core_y1 + $step / 2}]} {$y < $core_y2} {set y [expr {$y + $step}]} {
  for {set x [expr {$core_x1 + $step / 2}]} {$x < $core_x2} {set x [expr {$x + $step}]} {
    set free [is_free $x $y]
    if {$free || $x < $column_x1 || $x > $column_x2} {
      lappend samples [list $x $y]
    }
    if {$free} {
      lappend candidates [list $x $y]
    }
  }
}
puts "spare_cells: [llength $samples] points of logic area, [llength $candidates] of them open to spares"

# List the points within reach of each open point, through buckets of the reach's size
set reach [expr {$spare_reach - $spare_group_radius}]
set buckets [dict create]
set index 0
foreach sample $samples {
  dict lappend buckets "[expr {int([lindex $sample 0] / $reach)}] [expr {int([lindex $sample 1] / $reach)}]" $index
  incr index
}
set reached {}
foreach candidate $candidates {
  lassign $candidate x y
  set bucket_x [expr {int($x / $reach)}]
  set bucket_y [expr {int($y / $reach)}]
  set list {}
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key "[expr {$bucket_x + $dx}] [expr {$bucket_y + $dy}]"
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach index [dict get $buckets $key] {
        lassign [lindex $samples $index] sx sy
        if {hypot($sx - $x, $sy - $y) <= $reach} {
          lappend list $index
        }
      }
    }
  }
  lappend reached $list
}

# Choose the groups greedily, each at the open point that reaches the most points still out of reach
# Gains only fall, so a candidate whose fresh gain still tops the next stale one is the best.
set covered [lrepeat [llength $samples] 0]
set left [llength $samples]
set queue {}
set index 0
foreach list $reached {
  lappend queue [list $index [llength $list]]
  incr index
}
set queue [lsort -integer -decreasing -index 1 $queue]
set centres {}
while {$left > 0} {
  if {[llength $queue] == 0} {
    error "spare_cells: $left points of logic area are out of reach of every open point"
  }
  set queue [lassign $queue top]
  set candidate [lindex $top 0]
  set gain 0
  foreach index [lindex $reached $candidate] {
    if {![lindex $covered $index]} {
      incr gain
    }
  }
  if {$gain == 0} {
    continue
  }
  if {[llength $queue] > 0 && $gain < [lindex $queue 0 1]} {
    set position [lsearch -bisect -integer -decreasing -index 1 $queue $gain]
    set queue [linsert $queue [expr {$position + 1}] [list $candidate $gain]]
    continue
  }
  foreach index [lindex $reached $candidate] {
    if {![lindex $covered $index]} {
      lset covered $index 1
      incr left -1
    }
  }
  lappend centres $candidate
}
puts "spare_cells: [llength $centres] groups chosen"

# Drop a group whose points all lie within reach of other groups, the latest chosen first
set counts [lrepeat [llength $samples] 0]
foreach candidate $centres {
  foreach index [lindex $reached $candidate] {
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
}
set kept {}
foreach candidate [lreverse $centres] {
  set needed 0
  foreach index [lindex $reached $candidate] {
    if {[lindex $counts $index] == 1} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $candidate
    continue
  }
  foreach index [lindex $reached $candidate] {
    lset counts $index [expr {[lindex $counts $index] - 1}]
  }
}
set centres [lmap candidate $kept {lindex $candidates $candidate}]
puts "spare_cells: [llength $centres] groups reach every point of logic area within [format %.1f $reach] um"

# Tell each group's clock domains from the unit boxes of the floorplan
# Groups in the north band, where the AHB registers sit, get hclk flops as well, and groups in the
# south-west box beside the RF pins get rf_clk flops as well.
set rf_x2 0
foreach bterm [$block getBTerms] {
  if {[string match $spare_rf_ports [$bterm getName]]} {
    set box [$bterm getBBox]
    set rf_x2 [expr {max($rf_x2, [microns [$box xMax]])}]
  }
}
set macro_top [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]
set capture_bottom $core_y2
foreach name $capture_macros {
  set box [[$block findInst $name] getBBox]
  set capture_bottom [expr {min($capture_bottom, [microns [$box yMin]] - $macro_halo)}]
}
proc group_domains {x y} {
  if {$y <= $::capture_bottom && $x <= $::rf_x2 + $::spare_rf_reach} {
    return {core_clk rf_clk}
  }
  if {$y >= $::macro_top} {
    return {core_clk hclk}
  }
  return {core_clk}
}

# Find the clock of each domain at its mux output
set domain_clocks [dict create]
foreach {domain pin} $spare_clock_pins {
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    error "spare_cells: clock mux [file dirname $pin] not found"
  }
  set net [[$inst findITerm [file tail $pin]] getNet]
  if {$net eq "NULL"} {
    error "spare_cells: $pin has no net"
  }
  dict set domain_clocks $domain $net
  puts "spare_cells: $domain spare flops clocked from [$net getName]"
}
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# Mark the sites that fixed cells already take, row by row
set site_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend site_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set busy [dict create]
proc mark_busy {x1 y1 x2 y2} {
  foreach entry $::site_rows {
    lassign $entry row rx1 ry1 rx2 ry2
    if {$y1 < $ry2 && $y2 > $ry1} {
      dict lappend ::busy $ry1 [list $x1 $x2]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    mark_busy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Put a cell on the free sites nearest to a point, one site apart from its neighbours
proc place_spare {inst x y {extra 0}} {
  set width [expr {[[$inst getMaster] getWidth] + $extra}]
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  set options {}
  foreach entry $::site_rows {
    lassign $entry row rx1 ry1 rx2 ry2 step
    set row_distance [expr {abs(($ry1 + $ry2) / 2 - $y)}]
    if {$row_distance > $::spare_row_reach * $::dbu || ([llength $options] > 0 && $row_distance >= [lindex $options 0])} {
      continue
    }
    set start [expr {$rx1 + round(double($x - $width / 2 - $rx1) / $step) * $step}]
    for {set offset 0} {$offset < 200} {incr offset} {
      foreach candidate [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
        if {$candidate - $step < $rx1 || $candidate + $width + $step > $rx2} {
          continue
        }
        set cost [expr {abs($candidate + $width / 2 - $x) + abs(($ry1 + $ry2) / 2 - $y)}]
        if {[llength $options] > 0 && $cost >= [lindex $options 0]} {
          continue
        }
        set free [is_free [microns [expr {$candidate + $width / 2}]] [microns [expr {($ry1 + $ry2) / 2}]]]
        if {$free && [dict exists $::busy $ry1]} {
          foreach span [dict get $::busy $ry1] {
            if {$candidate - $step < [lindex $span 1] && $candidate + $width + $step > [lindex $span 0]} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          set options [list $cost $row $candidate $ry1]
        }
      }
      if {[llength $options] > 0 && $offset * $step > [lindex $options 0]} {
        break
      }
    }
  }
  if {[llength $options] == 0} {
    error "spare_cells: no free site for [$inst getName]"
  }
  lassign $options cost row candidate row_y
  $inst setOrient [$row getOrient]
  $inst setLocation $candidate $row_y
  $inst setPlacementStatus FIRM
  mark_busy $candidate $row_y [expr {$candidate + $width}] [expr {$row_y + [[$inst getMaster] getHeight]}]
}

# Make a cell of a group and put it beside the group's centre
proc make_spare {name master_name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_cells: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  place_spare $inst $x $y
  return $inst
}
proc make_net {name} {
  set net [odb::dbNet_create $::block $name]
  return $net
}

# Build each group: ties first, the flops and their gate, then the gates
set report [open $build_dir/$stage/spare_groups.tsv w]
puts $report "# Written by flow/spare_cells.tcl\ngroup\tx\ty\tdomains\tcells"
set index 0
set total 0
set by_kind [dict create]
foreach centre [lsort -real -index 1 [lsort -real -index 0 $centres]] {
  lassign $centre x y
  set group [format "spare_g%02d" $index]
  set cells 0
  set high [make_spare ${group}_tiehi $spare_tie_high $x $y]
  set low [make_spare ${group}_tielo $spare_tie_low $x $y]
  set high_net [make_net ${group}_high]
  set low_net [make_net ${group}_low]
  [$high findITerm H] connect $high_net
  [$low findITerm L] connect $low_net
  incr cells 2
  dict incr by_kind tiehi
  dict incr by_kind tielo

  # Clock each flop pair through a gate that only scan_en opens
  set domains [group_domains $x $y]
  foreach domain $domains {
    set label [string map {_clk {}} $domain]
    set gate [make_spare ${group}_gate_$label $spare_clock_gate $x $y]
    set gated [make_net ${group}_${label}_clk]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect [dict get $domain_clocks $domain]
    [$gate findITerm ENA] connect $low_net
    [$gate findITerm SE] connect $enable_net
    [$gate findITerm GCLK] connect $gated
    incr cells
    dict incr by_kind clock_gate
    for {set flop 0} {$flop < $spare_flops_per_domain} {incr flop} {
      set inst [make_spare ${group}_flop_${label}_$flop $spare_flop $x $y]
      [$inst findITerm CLK] connect $gated
      [$inst findITerm D] connect $low_net
      [$inst findITerm SE] connect $enable_net
      incr cells
      dict incr by_kind flop_$label
    }
  }

  # Tie every input of the gates, the inputs of NAND-like gates high and the rest low
  foreach {kind master count level} $spare_kinds {
    for {set number 0} {$number < $count} {incr number} {
      set inst [make_spare ${group}_${kind}_$number $master $x $y]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {$level eq "high" ? $high_net : $low_net}]
        }
      }
      incr cells
      dict incr by_kind $kind
    }
  }
  puts $report [format "%s\t%.2f\t%.2f\t%s\t%d" $group $x $y [join $domains ,] $cells]
  incr total $cells
  incr index
}
set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    set box [$inst getBBox]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
}
close $report
puts [format "spare_cells: %d spare cells in %d groups, %.1f um2, by kind %s" $total $index $area $by_kind]

# Keep the spares and their tie nets out of repair, resizing and removal
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_g*_high [$net getName]] || [string match spare_g*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Stand each metal revision bit's tie-high and tie-low side by side under the AHB pins
set revision_pairs {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match $metal_revision_cells $name] && [string match TIEHI* [[$inst getMaster] getName]]} {
    set low_name [regsub {u_high$} $name u_low]
    set low [$block findInst $low_name]
    if {$low eq "NULL"} {
      set low [$block findInst [string map {[ \\[ ] \\]} $low_name]]
    }
    if {$low eq "NULL"} {
      error "spare_cells: $name has no tie-low beside it"
    }
    lappend revision_pairs [list $name $inst $low]
  }
}
set ahb_x 0.0
set ahb_count 0
foreach bterm [$block getBTerms] {
  if {[string match $spare_ahb_ports [$bterm getName]]} {
    set box [$bterm getBBox]
    set ahb_x [expr {$ahb_x + [microns [$box xMin]]}]
    incr ahb_count
  }
}
if {[llength $revision_pairs] > 0} {
  if {$ahb_count == 0} {
    error "spare_cells: no port matches $spare_ahb_ports"
  }
  set x [expr {$ahb_x / $ahb_count}]
  set y [expr {$core_y2 - $revision_depth}]
  foreach pair [lsort -index 0 $revision_pairs] {
    lassign $pair name high low
    # Abut the tie-low on the east side of the tie-high in the same row
    place_spare $high $x $y [[$low getMaster] getWidth]
    set box [$high getBBox]
    set row_y [$box yMin]
    $low setOrient [$high getOrient]
    $low setLocation [$box xMax] $row_y
    $low setPlacementStatus FIRM
    foreach inst [list $high $low] {
      $inst setDoNotTouch 1
    }
    puts [format "spare_cells: revision pair %s at %.3f %.3f" [regsub {\.u_high$} $name {}] [microns [$box xMin]] \
            [microns $row_y]]
  }
} else {
  puts "spare_cells: no metal revision cells match $metal_revision_cells"
}

# Connect the supplies and save
global_connect
write_db $build_dir/$stage/$design.odb
write_def $build_dir/$stage/$design.def
puts "spare_cells: checkpoint in $build_dir/$stage"

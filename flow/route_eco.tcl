# Walpolar-DFE timing repair on the routed design

set from_stage detail_route
source flow/load_scenes.tcl
set stage route_eco
set dir $build_dir/$stage
file mkdir $dir
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# Time every scene on the extracted wires
extract_parasitics -ext_model_file $rules
report_scenes $timing_modes $dir/scenes_before.txt

# Record where every cell stands, to find the nets that a repair touches
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  return $places
}

# Repair in rounds while a scene misses
set hold_margin 3
set max_rounds 2
for {set round 1} {$round <= $max_rounds} {incr round} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  foreach mode $timing_modes {
    foreach corner {ss ff} {
      set setup [expr {min($setup, [worst_slack -scene ${mode}_$corner -max])}]
      set hold [expr {min($hold, [worst_slack -scene ${mode}_$corner -min])}]
    }
  }
  puts [format "route eco: round %d, worst setup %.2f ps, worst hold %.2f ps" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    break
  }

  # Repair on the extracted wires
  set before [cell_places $block]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
  detailed_placement

  # Route again every net on a new, moved or resized cell
  set touched [dict create]
  set after [cell_places $block]
  dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route eco: round $round routes [dict size $touched] nets again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $dir/drc_round$round.rpt -verbose 1
  extract_parasitics -ext_model_file $rules
}

# Save the repaired design
report_scenes $timing_modes $dir/scenes.txt
write_db $dir/$design.odb
write_def $dir/$design.def
write_verilog $dir/$design.v
puts "route eco: checkpoint in $dir"

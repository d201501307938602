# Walpolar-DFE timing repair on the routed design

set from_stage detail_route
source flow/load_scenes.tcl
source flow/routing.tcl
set stage route_eco
set dir $build_dir/$stage
file mkdir $dir
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules
# Each Vt implant needs fill of its own flavour, decaps first
set fill_cells {
  DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells

# Find the worst setup or hold over every scene, or over the scenes of one corner
proc worst_of_scenes {check {corners {ss ff}}} {
  set worst 1e9
  foreach mode $::timing_modes {
    foreach corner $corners {
      set worst [expr {min($worst, [worst_slack -scene ${mode}_$corner $check])}]
    }
  }
  return $worst
}

# Count the router's markers
proc router_violations {file_name} {
  detailed_route -check_only -output_drc $file_name -verbose 0
  set report [open $file_name]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}

# Record where every cell stands, to find the nets that a repair touches
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Save a checkpoint before each extraction, which drops the router's patches
proc save_checkpoint {} {
  global dir design
  write_db $dir/$design.odb
  write_def $dir/$design.def
  write_verilog $dir/$design.v
}

# Time every scene on the extracted wires
save_checkpoint
set violation_file $dir/drc_start.rpt
set violations [router_violations $violation_file]
extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
reread_mode_sdcs $timing_modes
report_scenes $timing_modes $dir/scenes_before.txt

# Repair in rounds while a scene misses
# Each corner's hold floor is the largest step from these wires to the sign-off's over the tightest 300
# endpoints of its scenes, plus 2 ps. The step comes mostly from the port paths, whose reference register
# the sign-off picks corner by corner. Hold binds at FF, so the repair aims 2 ps above the FF floor.
set hold_margin [expr {$hold_floor_ff + 2}]
set max_rounds 3
for {set round 1} {$round <= $max_rounds} {incr round} {
  set setup [worst_of_scenes -max]
  set hold_ff [worst_of_scenes -min ff]
  set hold_ss [worst_of_scenes -min ss]
  set slew [sta::max_slew_violation_count]
  puts [format "route eco: round %d, worst setup %.2f ps, worst hold %.2f ps at FF and %.2f ps at SS, %d slew misses, %d router violations" \
          $round $setup $hold_ff $hold_ss $slew $violations]
  if {$setup >= 0 && $hold_ff >= $hold_floor_ff && $hold_ss >= $hold_floor_ss && $slew == 0 && $violations == 0} {
    break
  }

  # Repair with the fill taken out, then fill again
  # Inside the incremental route the repair times the changed nets on estimated wires, so the extraction
  # after each round decides whether the next is needed.
  set before [cell_places $block]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -warn_on_max_buffer_count
  detailed_placement
  filler_placement $fill_cells
  global_connect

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

  # Route again the nets that the router left in violation
  # Without this, a marker between unchanged nets stays through every round.
  if {$violations > 0} {
    set marked [nets_in_violations $block $violation_file]
    puts "route eco: round $round also routes [dict size $marked] nets named in $violation_file"
    set touched [dict merge $touched $marked]
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route eco: round $round routes [dict size $touched] nets again"
  global_route -end_incremental
  set pin_blockages [block_macro_pin_edges $block]
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $dir/route_round$round.rpt -verbose 1
  free_macro_pin_edges $pin_blockages
  save_checkpoint
  set violation_file $dir/drc_round$round.rpt
  set violations [router_violations $violation_file]
  extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
reread_mode_sdcs $timing_modes
}

# Report the repaired design
report_scenes $timing_modes $dir/scenes.txt
puts "route eco: checkpoint in $dir after [expr {$round - 1}] rounds"

# Walpolar-DFE scan clock branch estimate

set branch_trees {core hclk rf dfab}
set branch_scenes {shift_ff shift_ss}
set branch_span [setting HOLD_BRANCH_SPAN 120]
set branch_step [setting HOLD_BRANCH_STEP 2]
set branch_margin [setting HOLD_MARGIN 12]
# A branch delay reaches the launch side early and the capture side late, by the derates of environment.sdc.
set early_derate 0.95
set late_derate 1.05

# Stop unless shift has a scan clock
set_mode shift
if {[llength [get_clocks -quiet scan_clk]] == 0} {
  error "branch estimate: shift has no scan_clk"
}

# Cut the rf mux from the scan gate, to see that a branch without registers fails the run
if {[setting HOLD_BRANCH_SPOIL 0]} {
  set spoiled [sta::sta_to_db_pin [get_pins u_clock_ctrl/u_rf_mux/g_two.u_or/B]]
  [$spoiled getInst] setDoNotTouch 0
  [$spoiled getNet] setDoNotTouch 0
  $spoiled disconnect
  puts "branch estimate: spoiled, the rf mux has no scan clock"
}

# Name the tree of a clock net by walking back through buffers, inverters and gates
proc net_tree {net} {
  global net_trees tree_labels
  set name [$net getName]
  if {[info exists net_trees($name)]} {
    return $net_trees($name)
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set label none
  if {$driver eq ""} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} {
      set label [$port getName]
    }
  } elseif {[regexp {^(BUF|INV|ICG|HB)} [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
        set label [net_tree [$iterm getNet]]
      }
    }
  } else {
    set root [string map {\\ {}} [[$driver getInst] getName]]
    set label $root
    foreach {pattern tree} $tree_labels {
      if {[string match $pattern $root]} {
        set label $tree
        break
      }
    }
  }
  set net_trees($name) $label
  return $label
}
proc pin_tree {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  return [expr {$net eq "NULL" ? "none" : [net_tree $net]}]
}

# Group the scan_clk registers by tree
set tree_registers [dict create]
set tree_counts [dict create]
foreach tree $branch_trees {
  dict set tree_registers $tree {}
  dict set tree_counts $tree 0
}
set register_total 0
set off_branch [dict create]
foreach pin [all_registers -clock scan_clk -clock_pins] {
  set tree [pin_tree $pin]
  incr register_total
  if {[dict exists $tree_registers $tree]} {
    dict lappend tree_registers $tree [get_property $pin instance]
    dict incr tree_counts $tree
  } else {
    dict incr off_branch $tree
  }
}
foreach tree $branch_trees {
  if {[dict get $tree_counts $tree] == 0} {
    error "branch estimate: no scan_clk register on the $tree tree"
  }
}
puts "branch estimate: scan_clk registers by tree $tree_counts, off the branches $off_branch"

# Find the reference register that the port budgets count from
# The SDC picks it while it is read, before the scenes exist, so the launch time that the timer gives an
# input port is taken as its arrival, and the pick is made again here only to name it.
set picked [at_mean_arrival scan_clk]
if {[llength $picked] != 4} {
  error "branch estimate: at_mean_arrival gives scan_clk no reference register"
}
set reference [get_full_name [lindex $picked 3]]
set reference_tree [pin_tree [lindex $picked 3]]
set reference_arrival [dict create]
foreach scene $branch_scenes {
  set path [lindex [find_timing_paths -path_delay min -scenes $scene -from [get_ports dfab_in*] -group_path_count 1] 0]
  if {$path eq ""} {
    error "branch estimate: no path from dfab_in in $scene"
  }
  dict set reference_arrival $scene [expr {[get_property [lindex [get_property $path points] 0] arrival]}]
  puts [format "branch estimate: %s, inputs launch at %.1f ps, %s arrives at %.1f ps" $scene \
          [dict get $reference_arrival $scene] $reference [early_arrival [lindex $picked 3] scan_clk $scene]]
}
puts "branch estimate: reference register $reference on the $reference_tree tree"

# Add up the delay of the hold cells on a path
proc path_padding {path} {
  set padding 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && $previous ne "" && [get_property $pin direction] eq "output" &&
        [dict exists $::cells [get_full_name [get_property $pin instance]]]} {
      set padding [expr {$padding + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $padding
}

# Keep each endpoint's tightest path from each launching tree
# A path is kept as {slack without cells, launch tree, capture tree, class}.
set slack_limit [expr {$branch_margin + 2 * $late_derate * $branch_span + 100}]
proc collect_paths {scene launch capture args} {
  global branch_options
  set count 0
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $::slack_limit \
                  -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    if {[get_name [get_property $path startpoint_clock]] ne "scan_clk" ||
        [get_name [get_property $path endpoint_clock]] ne "scan_clk"} {
      continue
    }
    set end_pin [get_property $path endpoint]
    set end [get_full_name $end_pin]
    set start [get_full_name [get_property $path startpoint]]
    set start_port [expr {$launch eq "port"}]
    set end_port [get_property $end_pin is_port]
    set end_master [expr {$end_port ? "" : [get_property [get_property $end_pin instance] ref_name]}]
    set slack [get_property $path slack]
    if {[dict exists $::endpoint_pins $end]} {
      set slack [expr {$slack - [path_padding $path]}]
    }
    set class [endpoint_class $scene $start $end $start_port $end_port $end_master $launch $capture]
    if {$class eq ""} {
      set class same_tree
    }
    dict lappend branch_options($scene) $end [list $slack $launch $capture $class]
    incr count
  }
  return $count
}

# Time the crossings, the inputs and the outputs of shift, then the same-tree paths into those endpoints
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach scene $branch_scenes {
  set branch_options($scene) [dict create]
  foreach capture $branch_trees {
    set to [dict get $tree_registers $capture]
    foreach launch $branch_trees {
      if {$launch ne $capture} {
        collect_paths $scene $launch $capture -from [dict get $tree_registers $launch] -to $to
      }
    }
    collect_paths $scene port $capture -from $inputs -to $to
  }
  foreach launch $branch_trees {
    collect_paths $scene $launch port -from [dict get $tree_registers $launch] -to $outputs
  }
  set crossed [dict size $branch_options($scene)]
  foreach capture $branch_trees {
    set ends {}
    dict for {end options} $branch_options($scene) {
      if {[lindex $options 0 2] eq $capture} {
        lappend ends [get_pins $end]
      }
    }
    if {[llength $ends] > 0} {
      collect_paths $scene $capture $capture -from [dict get $tree_registers $capture] -to $ends
    }
  }
  if {$crossed == 0} {
    error "branch estimate: $scene has no crossing or port path under [format %.0f $slack_limit] ps"
  }
  puts "branch estimate: $scene, $crossed endpoints on crossings or ports"
}

# Keep the paths behind the estimate
set file [open $out_dir/branch_paths.csv w]
puts $file "scene,endpoint,launch_tree,capture_tree,class,slack_without_ps"
foreach scene $branch_scenes {
  dict for {end options} $branch_options($scene) {
    foreach option $options {
      lassign $option slack launch capture class
      puts $file [format "%s,%s,%s,%s,%s,%.2f" $scene $end $launch $capture $class $slack]
    }
  }
}
close $file

# Recount every class with the branches delayed
# The reference register is the one nearest the mean arrival of scan_clk, so it moves with the mean.
set class_order {macro passthru_in passthru_out crossing scan input_port output_port same_tree}
proc recount {scene delays} {
  global branch_options branch_margin early_derate late_derate class_order
  set reference_shift 0.0
  dict for {tree delay} $delays {
    set reference_shift [expr {$reference_shift + $delay * [dict get $::tree_counts $tree]}]
  }
  set shift(port) [expr {$reference_shift / $::register_total}]
  foreach tree $::branch_trees {
    set shift($tree) [dict get $delays $tree]
  }
  foreach class $class_order {
    set under($class) 0
    set need($class) 0.0
  }
  dict for {end options} $branch_options($scene) {
    set worst 1e9
    set worst_class ""
    foreach option $options {
      lassign $option slack launch capture class
      set moved [expr {$slack + $early_derate * $shift($launch) - $late_derate * $shift($capture)}]
      if {$moved < $worst} {
        set worst $moved
        set worst_class $class
      }
    }
    if {$worst < $branch_margin} {
      incr under($worst_class)
      set need($worst_class) [expr {$need($worst_class) + $branch_margin - $worst}]
    }
  }
  set result [dict create]
  set total_under 0
  set total_need 0.0
  foreach class $class_order {
    dict set result $class [list $under($class) $need($class)]
    incr total_under $under($class)
    set total_need [expr {$total_need + $need($class)}]
  }
  dict set result total [list $total_under $total_need]
  return $result
}

# Delay one branch at a time, the others as built
set zero [dict create]
foreach tree $branch_trees {
  dict set zero $tree 0
}
set candidates {}
for {set delay [expr {-$branch_span}]} {$delay <= $branch_span} {incr delay $branch_step} {
  lappend candidates $delay
}
set file [open $out_dir/branches.csv w]
puts $file "tree,delay_ps,scene,class,ends_under_margin,need_ps"
set best [dict create]
set table [dict create]
foreach tree $branch_trees {
  foreach delay $candidates {
    set delays [dict replace $zero $tree $delay]
    foreach scene $branch_scenes {
      set result [recount $scene $delays]
      dict set table $tree $delay $scene [dict get $result total]
      dict for {class entry} $result {
        puts $file [format "%s,%d,%s,%s,%d,%.1f" $tree $delay $scene $class {*}$entry]
      }
    }
    set need [lindex [dict get $table $tree $delay shift_ff] 1]
    if {![dict exists $best $tree] || $need < [lindex [dict get $best $tree] 1] - 1e-6 ||
        (abs($need - [lindex [dict get $best $tree] 1]) < 1e-6 && abs($delay) < abs([lindex [dict get $best $tree] 0]))} {
      dict set best $tree [list $delay $need]
    }
  }
}
close $file

# Refine the other branches together, one at a time from their single best, with the core branch as built
# A common delay on every branch only spends the derates, so the core branch, which carries the reference
# register and most registers, stays where it is.
set joint [dict create]
dict for {tree entry} $best {
  dict set joint $tree [expr {$tree eq "core" ? 0 : [lindex $entry 0]}]
}
for {set round 0} {$round < 6} {incr round} {
  set moved 0
  foreach tree [lrange $branch_trees 1 end] {
    set keep [dict get $joint $tree]
    set keep_need [lindex [dict get [recount shift_ff $joint] total] 1]
    foreach delay $candidates {
      set need [lindex [dict get [recount shift_ff [dict replace $joint $tree $delay]] total] 1]
      if {$need < $keep_need - 1e-6} {
        set keep $delay
        set keep_need $need
      }
    }
    if {$keep != [dict get $joint $tree]} {
      dict set joint $tree $keep
      set moved 1
    }
  }
  if {!$moved} {
    break
  }
}

# Summarize by tree and delay, then the joint choice by class
lappend lines ""
lappend lines [format "scan clock branches in shift: reference register %s on the %s tree, %.1f ps at FF and %.1f ps at SS" \
                 $reference $reference_tree [dict get $reference_arrival shift_ff] [dict get $reference_arrival shift_ss]]
lappend lines [format "scan_clk registers %d: %s; off the branches: %s" $register_total $tree_counts \
                 [expr {[dict size $off_branch] ? $off_branch : "none"}]]
lappend lines "endpoints under $branch_margin ps and total need (ps), a branch delayed alone, the others as built"
lappend lines [format "%-6s %9s %18s %18s" tree delay_ps "FF under / need" "SS under / need"]
foreach tree $branch_trees {
  foreach delay $candidates {
    if {$delay % 10 != 0 && $delay != [lindex [dict get $best $tree] 0]} {
      continue
    }
    set mark [expr {$delay == [lindex [dict get $best $tree] 0] ? "  lowest need at FF" : ""}]
    lassign [dict get $table $tree $delay shift_ff] ff_under ff_need
    lassign [dict get $table $tree $delay shift_ss] ss_under ss_need
    lappend lines [format "%-6s %9d %7d / %8.1f %7d / %8.1f%s" $tree $delay $ff_under $ff_need $ss_under $ss_need $mark]
  }
}
lappend lines "lowest need at FF, a branch alone: [join [lmap {tree entry} $best {format "%s %+d ps" $tree [lindex $entry 0]}] {, }]"
lappend lines "lowest need at FF, branches together with the core branch as built: [join [lmap {tree delay} $joint {format "%s %+d ps" $tree $delay}] {, }]"
lappend lines [format "%-24s %20s %20s %20s %20s" class "as built, FF" "together, FF" "as built, SS" "together, SS"]
set before(shift_ff) [recount shift_ff $zero]
set before(shift_ss) [recount shift_ss $zero]
set after(shift_ff) [recount shift_ff $joint]
set after(shift_ss) [recount shift_ss $joint]
foreach class [concat $class_order total] {
  set row [format "%-24s" [expr {$class eq "total" ? "total" : [dict get $class_labels $class]}]]
  foreach entry [list [dict get $before(shift_ff) $class] [dict get $after(shift_ff) $class] \
                   [dict get $before(shift_ss) $class] [dict get $after(shift_ss) $class]] {
    append row [format " %7d / %10.1f" {*}$entry]
  }
  lappend lines $row
}
set file [open $out_dir/branches.txt w]
foreach line [lrange $lines [lsearch -glob $lines "scan clock branches in shift*"] end] {
  puts $file $line
}
close $file
foreach {tree entry} $best {
  puts [format "branch estimate: %s branch, lowest need at FF with %+d ps (%.1f ps)" $tree {*}$entry]
}
puts "branch estimate: $out_dir/branches.csv, branches.txt and branch_paths.csv"

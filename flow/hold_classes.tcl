# Walpolar-DFE hold cells by class

source flow/settings.tcl
source flow/scenes.tcl
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set layout_dir [setting HOLD_LAYOUT_DIR $build_dir/final]
set out_dir [setting HOLD_OUT build/hold_probe]
set sdc_dir [setting HOLD_SDC_DIR constraints]
file mkdir $out_dir

# Read the libraries and the layout
read_scene_libraries
puts "hold classes: $layout_dir/$design.odb"
read_db $layout_dir/$design.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take every hold cell out, for the self-test in a release without a placed stage
if {[setting HOLD_SPOIL 0] eq "strip"} {
  set stripped 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]
        && ([string match HB*_ASAP7_75t_* [[$inst getMaster] getName]] || [regexp {^hold[0-9]+$} [$inst getName]])} {
      odb::dbInst_destroy $inst
      incr stripped
    }
  }
  puts "hold classes: spoiled, $stripped hold cells taken out"
}

# Collect the delay cells and the hold buffers
# Hold repair also resizes port buffers and rebuffers to delay cells, so a delay cell counts by its master
# whatever its name, and a buffer by the name that hold repair gives it. Spare delay cells are not hold cells.
set cells [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    continue
  }
  if {[string match HB*_ASAP7_75t_* $master] || [regexp {^hold[0-9]+$} $name]} {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set size [$inst getMaster]
    dict set cells $name [dict create master $master output $output \
                            area [expr {double([$size getWidth]) * [$size getHeight] / $dbu / $dbu}]]
    dict incr masters $master
  }
}
if {[dict size $cells] == 0} {
  error "hold classes: no delay cell or hold buffer in $layout_dir"
}
puts "hold classes: [dict size $cells] cells, by master: $masters"

# Cut one cell's output from its loads, to see that an unclassed cell fails the run
if {[setting HOLD_SPOIL 0] eq "1"} {
  set spoiled [lindex [dict keys $cells] 0]
  [dict get $cells $spoiled output] disconnect
  puts "hold classes: spoiled, $spoiled drives nothing"
}

# Time every mode at both corners, on the layout's parasitics where it has them
# Global routing writes a file for each scene, the routed stages one for all. The clock tree checkpoint has
# none, so its wires are estimated from the placement as the tree stage does.
set ::clock_tree_built 1
set modes {wide narrow shift}
set scenes {}
foreach mode $modes {
  lappend scenes ${mode}_ss ${mode}_ff
}
set spef_of [dict create]
foreach scene $scenes {
  foreach file [list $layout_dir/$design.spef $layout_dir/${design}_$scene.spef] {
    if {[file exists $file]} {
      dict set spef_of $scene $file
    }
  }
}
if {[dict size $spef_of] != 0 && [dict size $spef_of] != [llength $scenes]} {
  error "hold classes: parasitics for [dict keys $spef_of] only, in $layout_dir"
}
foreach file [lsort -unique [dict values $spef_of]] {
  read_spef -name [file rootname [file tail $file]] $file
}
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner {ss ff} libs [list $slow_scene_libs $fast_scene_libs] {
    set scene ${mode}_$corner
    set spef_args {}
    if {[dict exists $spef_of $scene]} {
      set spef_args [list -spef [file rootname [file tail [dict get $spef_of $scene]]]]
    }
    define_scene $scene -mode $mode -liberty $libs {*}$spef_args
  }
}
if {[dict size $spef_of] == 0} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "hold classes: no parasitics in $layout_dir, wires estimated from the placement"
} else {
  puts "hold classes: parasitics from [lsort -unique [dict values $spef_of]]"
}
reread_mode_sdcs $modes $sdc_dir
puts "hold classes: scenes $scenes"

# Follow each cell forward to the endpoints it serves
set_mode wide
set endpoint_pins [dict create]
set served [dict create]
dict for {name cell} $cells {
  set output [dict get $cell output]
  set ends {}
  if {$output ne "" && [$output getNet] ne "NULL"} {
    foreach pin [get_fanout -from [get_pins $name/[[$output getMTerm] getName]] -endpoints_only -trace_arcs all] {
      set end [get_full_name $pin]
      dict set endpoint_pins $end $pin
      lappend ends $end
    }
  }
  dict set served $name $ends
}
puts "hold classes: the cells serve [dict size $endpoint_pins] endpoints"

# Find the clock tree of a clock pin by walking back through buffers, inverters and gates
proc tree_root {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      return [expr {$port eq "" ? "none" : [$port getName]}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
      return [string map {\\ {}} [$inst getName]]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
}

# Name each tree by its root
set tree_labels [list $clock_mux core *rf_mux* rf *h_mux* hclk *dfab_mux* dfab pll_fast_clk pll_fast pll_slow_clk pll_slow]
set tree_cache [dict create]
proc tree_of {pin} {
  global tree_cache tree_labels
  set key [get_full_name $pin]
  if {![dict exists $tree_cache $key]} {
    set root [tree_root $pin]
    set label $root
    foreach {pattern name} $tree_labels {
      if {[string match $pattern $root]} {
        set label $name
        break
      }
    }
    dict set tree_cache $key $label
  }
  return [dict get $tree_cache $key]
}

# Find the clock pin of a register
proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Read the early arrival of a clock's rising edge at a pin in one scene
proc early_arrival {pin clock scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\)" $line] && [regexp {[rf] (-?[0-9.]+):} $line -> time]} {
      return $time
    }
  }
  error "hold classes: no arrival of $clock at [get_full_name $pin] in $scene"
}

# Find the scene with the least hold slack at each endpoint
set all_ends [dict values $endpoint_pins]
set worst [dict create]
foreach scene $scenes {
  set_mode [lindex [split $scene _] 0]
  set count 0
  foreach end [find_timing_paths -path_delay min -scenes $scene -to $all_ends -endpoint_path_count 1 \
                 -group_path_count [expr {2 * [llength $all_ends]}] -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    incr count
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 1]} {
      dict set worst $pin [list $scene $slack]
    }
  }
  puts "hold classes: $scene times $count of the endpoints"
}

# Class an endpoint by the path that binds it
proc endpoint_class {scene start end start_port end_port end_master launch_tree capture_tree} {
  if {$end_master in $::macro_masters} {
    return macro
  }
  if {[string match dfab_in* $start]} {
    return passthru_in
  }
  if {[string match dfab_out* $end]} {
    return passthru_out
  }
  if {[string match shift_* $scene] && !$start_port && $launch_tree ne $capture_tree} {
    return crossing
  }
  if {[string match */SI $end]} {
    return scan
  }
  if {$start_port} {
    return input_port
  }
  if {$end_port} {
    return output_port
  }
  if {$launch_tree eq $capture_tree} {
    return same_tree
  }
  return ""
}

# Read the binding path of each endpoint: start, clock arrivals, hold need and the padding on it
set details [dict create]
foreach scene $scenes {
  set bound {}
  dict for {pin entry} $worst {
    if {[lindex $entry 0] eq $scene} {
      lappend bound [dict get $endpoint_pins $pin]
    }
  }
  if {[llength $bound] == 0} {
    continue
  }
  set_mode [lindex [split $scene _] 0]
  foreach end [find_timing_paths -path_delay min -scenes $scene -to $bound -endpoint_path_count 1 \
                 -group_path_count [expr {2 * [llength $bound]}] -unique_paths_to_endpoint] {
    set end_pin [get_property $end endpoint]
    set end_name [get_full_name $end_pin]
    set start_pin [get_property $end startpoint]
    set start [get_full_name $start_pin]
    set start_port [get_property $start_pin is_port]
    set points [get_property $end points]
    set capture_pin [get_property $end endpoint_clock_pin]
    set capture_tree [expr {$capture_pin eq "" || $capture_pin eq "NULL" ? "port" : [tree_of $capture_pin]}]
    set capture [expr {1e12 * [$end target_clk_delay]}]
    if {$start_port} {
      set launch_tree port
      set launch [get_property [lindex $points 0] arrival]
    } else {
      set launch_clock_pin [clock_pin [get_property $start_pin instance]]
      set launch_tree [tree_of $launch_clock_pin]
      set launch [early_arrival $launch_clock_pin [get_name [get_property $end startpoint_clock]] $scene]
    }

    # Add up the delay of every hold cell on the path, input pin to output pin
    set padding 0.0
    set on_path {}
    set previous ""
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![get_property $pin is_port]} {
        set instance [get_full_name [get_property $pin instance]]
        if {[dict exists $cells $instance] && [get_property $pin direction] eq "output" && $previous ne ""} {
          set padding [expr {$padding + $arrival - $previous}]
          lappend on_path $instance
        }
      }
      set previous $arrival
    }
    set slack [get_property $end slack]
    set end_port [get_property $end_pin is_port]
    set end_master [expr {$end_port ? "" : [get_property [get_property $end_pin instance] ref_name]}]
    set class [endpoint_class $scene $start $end_name $start_port $end_port $end_master $launch_tree $capture_tree]
    dict set details $end_name [dict create scene $scene slack $slack start $start class $class padding $padding \
                                  on_path $on_path launch $launch capture $capture launch_tree $launch_tree \
                                  capture_tree $capture_tree need [expr {1e12 * [$end margin]}]]
  }
  puts "hold classes: $scene binds [llength $bound] endpoints"
}

# Class each cell by the tightest endpoint whose binding path passes it, else the tightest it reaches
set unclassed {}
set cell_class [dict create]
dict for {name ends} $served {
  set best ""
  set best_on_path 0
  foreach end $ends {
    if {![dict exists $details $end]} {
      continue
    }
    set detail [dict get $details $end]
    set on_path [expr {$name in [dict get $detail on_path]}]
    if {$best eq "" || $on_path > $best_on_path ||
        ($on_path == $best_on_path && [dict get $detail slack] < [dict get $details $best slack])} {
      set best $end
      set best_on_path $on_path
    }
  }
  if {$best eq "" || [dict get $details $best class] eq ""} {
    lappend unclassed $name
    continue
  }
  dict set cell_class $name [list [dict get $details $best class] $best $best_on_path]
}

# Write one line for each cell and each endpoint
set file [open $out_dir/cells.csv w]
puts $file "cell,master,area_um2,class,endpoint,on_binding_path,scene,slack_ps,padding_ps,slack_without_ps"
dict for {name entry} $cell_class {
  lassign $entry class end on_path
  set detail [dict get $details $end]
  puts $file [format "%s,%s,%.4f,%s,%s,%d,%s,%.2f,%.2f,%.2f" $name [dict get $cells $name master] \
                [dict get $cells $name area] $class $end $on_path [dict get $detail scene] [dict get $detail slack] \
                [dict get $detail padding] [expr {[dict get $detail slack] - [dict get $detail padding]}]]
}
close $file
set file [open $out_dir/endpoints.csv w]
puts $file "endpoint,class,scene,startpoint,launch_tree,capture_tree,launch_ps,capture_ps,need_ps,slack_ps,padding_ps,slack_without_ps,cells_on_path"
dict for {end detail} $details {
  set row [list $end]
  foreach key {class scene start launch_tree capture_tree} {
    lappend row [dict get $detail $key]
  }
  foreach key {launch capture need slack padding} {
    lappend row [format %.2f [dict get $detail $key]]
  }
  lappend row [format %.2f [expr {[dict get $detail slack] - [dict get $detail padding]}]] \
    [llength [dict get $detail on_path]]
  puts $file [join $row ,]
}
close $file

# Stop on a cell that no class takes
if {[llength $unclassed] > 0} {
  error "hold classes: [llength $unclassed] cells in no class, first [lrange $unclassed 0 4]"
}

# Take a share of a sorted list
proc quantile {values share} {
  set sorted [lsort -real $values]
  if {[llength $sorted] == 0} {
    return 0.0
  }
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

# Sum up each class
set class_order {macro passthru_in passthru_out crossing scan input_port output_port same_tree}
set class_labels {
  macro       "macro inputs"
  passthru_in "pass-through, dfab_in"
  passthru_out "pass-through, dfab_out"
  crossing    "shift crossings"
  scan        "scan inputs (SI)"
  input_port  "other: input ports"
  output_port "other: output ports"
  same_tree   "other: one tree, D pins"
}
set lines {}
lappend lines [format "%-24s %6s %8s %5s %6s %7s %7s %9s %5s %6s %5s  %s" class cells area_um2 ends slack padding \
                 without worst_w/o met skew need "binding scenes"]
set total_cells 0
set total_area 0.0
set off_path 0
set macro_withouts {}
foreach class $class_order {
  set count 0
  set area 0.0
  set by_master [dict create]
  set by_name [dict create]
  dict for {name entry} $cell_class {
    if {[lindex $entry 0] eq $class} {
      incr count
      set area [expr {$area + [dict get $cells $name area]}]
      dict incr by_master [regsub {xp67_ASAP7_75t_R|_ASAP7_75t_R} [dict get $cells $name master] ""]
      dict incr by_name [regsub {[0-9_]+$} $name ""]
      if {![lindex $entry 2]} {
        incr off_path
      }
    }
  }
  set slacks {}
  set paddings {}
  set withouts {}
  set skews {}
  set needs {}
  set met 0
  set bindings [dict create]
  set pairs [dict create]
  dict for {end detail} $details {
    if {[dict get $detail class] ne $class || [llength [dict get $detail on_path]] == 0} {
      continue
    }
    set slack [dict get $detail slack]
    set padding [dict get $detail padding]
    set without [expr {$slack - $padding}]
    lappend slacks $slack
    lappend paddings $padding
    lappend withouts $without
    if {$without >= 0} {
      incr met
    }
    lappend skews [expr {[dict get $detail capture] - [dict get $detail launch]}]
    lappend needs [dict get $detail need]
    dict incr bindings [dict get $detail scene]
    dict incr pairs "[dict get $detail launch_tree]>[dict get $detail capture_tree]"
  }
  if {$class eq "macro"} {
    set macro_withouts $withouts
  }
  if {$count == 0} {
    continue
  }
  set total_cells [expr {$total_cells + $count}]
  set total_area [expr {$total_area + $area}]
  set binding_text [join [lrange [lsort -stride 2 -index 1 -integer -decreasing $bindings] 0 3] " "]
  lappend lines [format "%-24s %6d %8.2f %5d %6.1f %7.1f %7.1f %9.1f %5d %6.1f %5.1f  %s" \
                   [dict get $class_labels $class] $count $area [llength $slacks] [quantile $slacks 0.5] \
                   [quantile $paddings 0.5] [quantile $withouts 0.5] [quantile $withouts 0.0] $met \
                   [quantile $skews 0.5] [quantile $needs 0.5] $binding_text]
  lappend lines [format "%-24s masters %s; names %s; trees %s" "" $by_master $by_name \
                   [join [lrange [lsort -stride 2 -index 1 -integer -decreasing $pairs] 0 5] " "]]
}
lappend lines [format "%-24s %6d %8.2f  (%d cells lie on no binding path and take the class of the tightest endpoint they reach)" \
                 total $total_cells $total_area $off_path]
if {$total_cells != [dict size $cells]} {
  error "hold classes: the classes hold $total_cells of [dict size $cells] cells"
}

# Measure the macros' clock arrival at both corners
set macro_names [concat $capture_macros $bank_macros(0) $bank_macros(1) $twiddle_macros]
set macro_clock_pins {}
set macro_data_pins {}
foreach name $macro_names {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_clock]} {
      lappend macro_clock_pins $pin
    } else {
      lappend macro_data_pins $pin
    }
  }
}
set_mode wide
set arrivals [dict create wide_ss {} wide_ff {}]
foreach pin $macro_clock_pins {
  foreach scene {wide_ss wide_ff} {
    dict lappend arrivals $scene [early_arrival $pin core_clk $scene]
  }
}
set mean_ss [expr {[tcl::mathop::+ {*}[dict get $arrivals wide_ss]] / [llength $macro_clock_pins]}]
set mean_ff [expr {[tcl::mathop::+ {*}[dict get $arrivals wide_ff]] / [llength $macro_clock_pins]}]
lappend lines ""
lappend lines [format "macro clock pins       %d, mean arrival %.1f ps at SS and %.1f ps at FF (FF/SS %.2f)" \
                 [llength $macro_clock_pins] $mean_ss $mean_ff [expr {$mean_ff / $mean_ss}]]

# Report setup to and from the macros, and hold from them, which an early macro clock spends
proc worst_of {paths} {
  set worst 1e9
  set where ""
  foreach path $paths {
    if {[get_property $path slack] < $worst} {
      set worst [get_property $path slack]
      set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  return [list $worst $where]
}
set macro_cells [get_cells $macro_names]
set macro_worst [dict create]
foreach scene $scenes {
  set_mode [lindex [split $scene _] 0]
  set check [expr {[string match *_ss $scene] ? "max" : "min"}]
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  lassign [worst_of [find_timing_paths -path_delay $check -scenes $scene -to $macro_data_pins -endpoint_path_count 1 \
                       -group_path_count 10000]] to_slack to_path
  lassign [worst_of [find_timing_paths -path_delay $check -scenes $scene -from $macro_cells -endpoint_path_count 1 \
                       -group_path_count 100000]] from_slack from_path
  dict set macro_worst $scene [list $to_slack $from_slack]
  lappend lines [format "%-9s %-5s to macros   %7.1f ps  %s" $scene $label $to_slack $to_path]
  lappend lines [format "%-9s %-5s from macros %7.1f ps  %s" $scene $label $from_slack $from_path]
}

# Estimate the macro inputs with their clock taken early by an offset
# The offset is stated at SS and shrinks with the tree's delay at FF, where the macro inputs miss hold.
set hold_margin [setting HOLD_MARGIN 12]
set ratio [expr {$mean_ff / $mean_ss}]
lassign [dict get $macro_worst wide_ss] setup_to setup_from
set hold_from 1e9
foreach scene {wide_ff narrow_ff shift_ff} {
  set hold_from [expr {min($hold_from, [lindex [dict get $macro_worst $scene] 1])}]
}
lappend lines ""
lappend lines [format "%-16s %-16s %-22s %-22s %-18s %s" "offset at SS" "offset at FF" \
                 "ends under $hold_margin ps" "ends under 0 ps" "setup to / from" "hold from macros"]
foreach offset {0 20 30 40 50 60 80 100} {
  set early [expr {$offset * $ratio}]
  set under_margin 0
  set under_zero 0
  foreach without $macro_withouts {
    if {$without + $early < $hold_margin} {
      incr under_margin
    }
    if {$without + $early < 0} {
      incr under_zero
    }
  }
  lappend lines [format "%-16s %-16s %-22d %-22d %-18s %.1f ps" "$offset ps" [format "%.1f ps" $early] $under_margin \
                   $under_zero [format "%.1f / %.1f ps" [expr {$setup_to - $offset}] [expr {$setup_from + $offset}]] \
                   [expr {$hold_from - $early}]]
}

# Estimate the scan clock branches in shift
source flow/branch_estimate.tcl

# Print and keep the summary
set file [open $out_dir/classes.txt w]
foreach line $lines {
  puts "  $line"
  puts $file $line
}
close $file
puts "hold classes: $out_dir/classes.txt, cells.csv and endpoints.csv"

# Estimate a macro clock tree of its own
source flow/hold_macro_tree.tcl

# Walpolar-DFE hold step from the flow's extraction to sign-off

source flow/settings.tcl
source flow/scenes.tcl
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set layout_dir [setting STEP_LAYOUT_DIR $build_dir/final]
set timing_dir [setting STEP_TIMING_DIR build/signoff/$design/timing]
set out_dir [setting STEP_OUT $build_dir/final/hold_step]
set count [setting STEP_ENDPOINTS 300]
file mkdir $out_dir

# Read the sign-off's hold slack of every endpoint, scene by scene
# Each line of its table is tab-separated; a slack line reads slack, min, hold or output hold, a flag,
# the slack in ns, the endpoint and the startpoint.
proc read_signoff_holds {file_name} {
  if {![file exists $file_name]} {
    error "hold step: $file_name is missing"
  }
  set holds {}
  set file [open $file_name]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} {
      continue
    }
    set slack [lindex $fields end-2]
    if {[llength $fields] < 7 || ![string is double -strict $slack]} {
      close $file
      error "hold step: $file_name line $number is not a slack line: $line"
    }
    lappend holds [list [lindex $fields end-1] [expr {1000.0 * $slack}] [lindex $fields end]]
  }
  close $file
  if {[llength $holds] == 0} {
    error "hold step: $file_name holds no hold slack"
  }
  return [lsort -real -index 1 $holds]
}

# Read the libraries, the routed layout and its extracted wires
read_scene_libraries
read_db $layout_dir/$design.odb
read_spef -name final $layout_dir/$design.spef
set ::clock_tree_built 1
set modes {wide narrow shift}
foreach mode $modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
  define_scene ${mode}_ss -mode $mode -liberty $slow_scene_libs -spef final
  define_scene ${mode}_ff -mode $mode -liberty $fast_scene_libs -spef final
}
reread_mode_sdcs $modes
puts "hold step: $layout_dir against $timing_dir, the $count tightest endpoints of each scene"

# Compare the tightest endpoints of each scene
set rows {}
set lines {}
lappend lines [format "%-9s %5s %9s %9s %9s %9s  %s" scene ends signoff flow median largest "largest at"]
set largest_by_corner [dict create ss -1e9 ff -1e9]
foreach mode $modes {
  set_mode $mode
  foreach corner {ss ff} {
    set scene ${mode}_$corner
    set holds [lrange [read_signoff_holds $timing_dir/$mode/[string toupper $corner]/sta.tsv] 0 [expr {$count - 1}]]
    set pins {}
    foreach hold $holds {
      set name [lindex $hold 0]
      set pin [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
      if {$pin eq ""} {
        error "hold step: $scene endpoint $name is not in the layout"
      }
      lappend pins $pin
    }

    # Take the flow's worst hold path to each of them
    set flow_slack [dict create]
    foreach end [find_timing_paths -path_delay min -scenes $scene -to $pins -endpoint_path_count 1 \
                   -group_path_count [expr {2 * [llength $pins]}] -unique_paths_to_endpoint] {
      dict set flow_slack [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
    set steps {}
    set largest -1e9
    set largest_at ""
    foreach hold $holds {
      lassign $hold name signoff start
      if {![dict exists $flow_slack $name]} {
        error "hold step: the flow times no hold path to $name in $scene"
      }
      set flow [dict get $flow_slack $name]
      set step [expr {$flow - $signoff}]
      lappend steps $step
      lappend rows [format "%s,%s,%s,%.2f,%.2f,%.2f" $scene $name $start $signoff $flow $step]
      if {$step > $largest} {
        set largest $step
        set largest_at $name
      }
    }
    set sorted [lsort -real $steps]
    lappend lines [format "%-9s %5d %9.2f %9.2f %9.2f %9.2f  %s" $scene [llength $steps] [lindex $holds 0 1] \
                     [lindex [lsort -real [dict values $flow_slack]] 0] [lindex $sorted [expr {[llength $sorted] / 2}]] \
                     $largest $largest_at]
    dict set largest_by_corner $corner [expr {max([dict get $largest_by_corner $corner], $largest)}]
  }
}
set short {}
foreach corner {ss ff} {
  set floor [set ::hold_floor_$corner]
  set need [expr {ceil(10 * ([dict get $largest_by_corner $corner] + 2)) / 10.0}]
  lappend lines [format "%s: largest step %.2f ps, floor needed %.1f ps, routed floor %.1f ps" \
                   [string toupper $corner] [dict get $largest_by_corner $corner] $need $floor]
  if {$need > $floor + 1e-6} {
    lappend short "[string toupper $corner] floor $floor ps under $need ps"
  }
}

# Print and keep the table
set file [open $out_dir/endpoints.csv w]
puts $file "scene,endpoint,startpoint,signoff_ps,flow_ps,step_ps"
puts $file [join $rows \n]
close $file
set file [open $out_dir/steps.txt w]
foreach line $lines {
  puts "  $line"
  puts $file $line
}
close $file
puts "hold step: $out_dir/steps.txt and endpoints.csv"

# Name a floor that does not cover its corner's step
# The step is a measurement of one layout against one sign-off run, so it is reported, and the floor is
# raised in the settings for the next layout.
if {[llength $short] > 0} {
  puts "hold step: NOT COVERED: [join $short {, }]"
} else {
  puts "hold step: both floors cover their corner's step"
}

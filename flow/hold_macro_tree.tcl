# Walpolar-DFE macro tree estimate

# Sourced at the end of hold_classes.tcl, whose scenes, cells and macro pins it reads
set offsets {0 20 30 40 50 60 70 80}
set ff_scenes {wide_ff narrow_ff shift_ff}
set ss_scenes {wide_ss narrow_ss shift_ss}
set estimate_file $out_dir/macro_tree.txt

# Read the CRPR credit that a split at the core_clk root leaves, from the root's early and late arrival
proc root_credit {scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene [get_pins $::clock_mux/Y]
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      return [expr {$late - $early}]
    }
  }
  error "macro tree estimate: no rising arrival at $::clock_mux/Y in $scene"
}

# Add up the delay of the hold cells on a path
proc path_padding {end} {
  set padding 0.0
  set previous ""
  foreach point [get_property $end points] {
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

# Read each path's slack, padding and CRPR credit, and the credit it loses at a root split
# Every pin must have a path in every scene, since a missing one would count as met.
proc read_paths {scene check pins args} {
  set_mode [lindex [split $scene _] 0]
  set root [root_credit $scene]
  set rows [dict create]
  foreach end [find_timing_paths -path_delay $check -scenes $scene -to $pins -endpoint_path_count 1 \
                 -group_path_count [expr {2 * [llength $pins] + 10}] -unique_paths_to_endpoint {*}$args] {
    set credit [expr {-1e12 * [$end check_crpr]}]
    if {![string is double -strict $credit]} {
      error "macro tree estimate: no CRPR figure on the path to [get_full_name [get_property $end endpoint]]"
    }
    dict set rows [get_full_name [get_property $end endpoint]] \
      [list [get_property $end slack] [path_padding $end] $credit [expr {max(0.0, $credit - $root)}]]
  }
  return $rows
}
proc require_all {rows pins what scene} {
  set missing {}
  foreach pin $pins {
    if {![dict exists $rows [get_full_name $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
  if {[llength $missing] > 0} {
    error "macro tree estimate: $what, [llength $missing] pins without a path in $scene, first [lindex $missing 0]"
  }
}

# Leave out the macro inputs tied to a constant, which have no path to time
set timed_pins {}
set tied 0
foreach pin $macro_data_pins {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1 && [string match TIE* [get_property [get_property $driver instance] ref_name]]} {
    incr tied
  } else {
    lappend timed_pins $pin
  }
}
set macro_data_pins $timed_pins
puts "macro tree estimate: [llength $macro_data_pins] macro inputs to time, $tied tied to a constant"

# Cut one macro input from its driver, to see that an untimed input fails the estimate
if {[setting MACRO_TREE_SPOIL 0]} {
  set spoiled [lindex $macro_data_pins 0]
  [sta::sta_to_db_pin $spoiled] disconnect
  puts "macro tree estimate: spoiled, [get_full_name $spoiled] has no driver"
}

# Find the gate ahead of each macro clock pin, through the buffers behind it
set gate_enables {}
foreach pin $macro_clock_pins {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set steps 0
  while {[regexp {^(BUF|INV)} [get_property [get_property $driver instance] ref_name]] && $steps < 8} {
    set input [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    incr steps
  }
  set gate [get_property $driver instance]
  if {![string match ICG* [get_property $gate ref_name]]} {
    error "macro tree estimate: [get_full_name $pin] has no clock gate ahead of it"
  }
  lappend gate_enables [get_pins [get_full_name $gate]/ENA]
}

# Time hold into every macro data input at both corners
set hold_rows [dict create]
foreach scene [concat $ff_scenes $ss_scenes] {
  set rows [read_paths $scene min $macro_data_pins]
  require_all $rows $macro_data_pins "hold into the macros" $scene
  dict set hold_rows $scene $rows
  puts "macro tree estimate: $scene, hold into [dict size $rows] macro inputs, root credit [format %.1f [root_credit $scene]] ps"
}

# Time setup into the macros and at the gates' enables, and hold out of the macros
set setup_rows [read_paths wide_ss max $macro_data_pins]
require_all $setup_rows $macro_data_pins "setup into the macros" wide_ss
set enable_rows [read_paths wide_ss max $gate_enables]
require_all $enable_rows $gate_enables "enable setup" wide_ss
set from_rows [dict create]
foreach scene $ff_scenes {
  set_mode [lindex [split $scene _] 0]
  set root [root_credit $scene]
  foreach end [find_timing_paths -path_delay min -scenes $scene -from [get_cells $macro_names] -endpoint_path_count 1 \
                 -group_path_count 100000] {
    set credit [expr {-1e12 * [$end check_crpr]}]
    dict lappend from_rows $scene [list [get_property $end slack] [expr {max(0.0, $credit - $root)}]]
  }
  if {![dict exists $from_rows $scene]} {
    error "macro tree estimate: no hold path out of the macros in $scene"
  }
}

# Write each macro input with its binding figures at FF and SS
proc binding {name scenes} {
  set best ""
  foreach scene $scenes {
    lassign [dict get $::hold_rows $scene $name] slack padding credit lost
    if {$best eq "" || $slack - $padding < [lindex $best 1] - [lindex $best 2]} {
      set best [list $scene $slack $padding $credit $lost]
    }
  }
  return $best
}
set file [open $out_dir/macro_inputs.csv w]
puts $file "pin,scene_ff,slack_ff_ps,padding_ff_ps,without_ff_ps,crpr_ff_ps,crpr_lost_ff_ps,scene_ss,without_ss_ps,crpr_lost_ss_ps"
foreach pin $macro_data_pins {
  set name [get_full_name $pin]
  lassign [binding $name $ff_scenes] scene_ff slack_ff padding_ff credit_ff lost_ff
  lassign [binding $name $ss_scenes] scene_ss slack_ss padding_ss - lost_ss
  puts $file [format "%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f,%s,%.2f,%.2f" $name $scene_ff $slack_ff $padding_ff \
                [expr {$slack_ff - $padding_ff}] $credit_ff $lost_ff $scene_ss [expr {$slack_ss - $padding_ss}] $lost_ss]
}
close $file

# Estimate every offset, with each pin earlier by the offset at its corner, less the credit lost at the root
# The offset is stated at SS and scales with the tree's delay at FF. Each pin keeps its place in the tree, so
# the spread that a tree of its own gives is not in the estimate.
set lines {}
lappend lines [format "macro tree estimate, %d macro inputs, offset at SS, FF offset = SS offset x %.2f" \
                 [llength $macro_data_pins] $ratio]
lappend lines [format "%-20s %8s %8s %8s %8s %8s %8s %8s %8s" "" "FF <$hold_margin" "FF <0" "SS <$hold_margin" "SS <0" \
                 "FF worst" "setup in" "enable" "hold out"]
proc count_rows {offset early_ff lost_weight} {
  global hold_rows hold_margin setup_rows enable_rows from_rows ff_scenes ss_scenes macro_data_pins
  set counts {0 0 0 0}
  set worst 1e9
  foreach pin $macro_data_pins {
    set name [get_full_name $pin]
    set ff 1e9
    set ss 1e9
    foreach scene $ff_scenes {
      lassign [dict get $hold_rows $scene $name] slack padding - lost
      set ff [expr {min($ff, $slack - $padding + $early_ff - $lost_weight * $lost)}]
    }
    foreach scene $ss_scenes {
      lassign [dict get $hold_rows $scene $name] slack padding - lost
      set ss [expr {min($ss, $slack - $padding + $offset - $lost_weight * $lost)}]
    }
    set worst [expr {min($worst, $ff)}]
    set index 0
    foreach value [list $ff $ff $ss $ss] limit [list $hold_margin 0 $hold_margin 0] {
      if {$value < $limit} {
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
      incr index
    }
  }
  set setup 1e9
  dict for {name row} $setup_rows {
    set setup [expr {min($setup, [lindex $row 0] - $offset - $lost_weight * [lindex $row 3])}]
  }
  set enable 1e9
  dict for {name row} $enable_rows {
    set enable [expr {min($enable, [lindex $row 0] - $offset - $lost_weight * [lindex $row 3])}]
  }
  set hold_out 1e9
  foreach scene $ff_scenes {
    foreach row [dict get $from_rows $scene] {
      set hold_out [expr {min($hold_out, [lindex $row 0] - $early_ff - $lost_weight * [lindex $row 1])}]
    }
  }
  return [concat $counts [list $worst $setup $enable $hold_out]]
}
set row [count_rows 0 0.0 0]
lappend lines [format "%-20s %8d %8d %8d %8d %8.1f %8.1f %8.1f %8.1f" "as built" {*}$row]
foreach offset $offsets {
  set early [expr {$offset * $ratio}]
  set row [count_rows $offset $early 1]
  lappend lines [format "%-20s %8d %8d %8d %8d %8.1f %8.1f %8.1f %8.1f" \
                   [format "own tree %d / %.1f" $offset $early] {*}$row]
}
lappend lines "slack without cells at FF with CRPR; setup in and enable at wide_ss; hold out at FF; in ps"

# Print and keep the estimate
set file [open $estimate_file w]
foreach line $lines {
  puts "  $line"
  puts $file $line
}
close $file
puts "macro tree estimate: $estimate_file and macro_inputs.csv"

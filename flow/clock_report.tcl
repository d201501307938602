# Walpolar-DFE clock tree report

source flow/settings.tcl
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set mode [setting CLOCK_MODE wide]
set layout [setting CLOCK_LAYOUT $build_dir/cts_trial/$design.odb]
set report_dir [setting CLOCK_REPORT_DIR $build_dir/cts_trial]
set sources {wide pll_fast_clk narrow pll_slow_clk}
if {![dict exists $sources $mode]} {
  error "clock report: CLOCK_MODE must be wide or narrow, not $mode"
}
set source_port [dict get $sources $mode]
set clock_gate [dict get $clock_gates $source_port]
file mkdir $report_dir

# Take the plan's limits, or others from the environment
set limits [dict create]
foreach {name value} $clock_limits {
  dict set limits $name [setting CLOCK_LIMIT_[string toupper $name] $value]
}

# Read the tree and the mode's constraints at SS and FF
source flow/scenes.tcl
read_scene_libraries
puts "clock report: $layout in $mode, core_clk from $source_port"
read_db $layout
set ::clock_tree_built 1
read_sdc -mode $mode constraints/$mode.sdc
set_mode $mode
set_propagated_clock [all_clocks]
set spef [setting CLOCK_SPEF ""]
set spef_args {}
if {$spef ne ""} {
  read_spef -name extracted $spef
  set spef_args {-spef extracted}
}
define_scene ss -mode $mode -liberty $slow_scene_libs {*}$spef_args
define_scene ff -mode $mode -liberty $fast_scene_libs {*}$spef_args
if {$spef eq ""} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Spoil the layout in memory for the self-test: leave one macro clock pin unclocked
if {[setting CLOCK_SPOIL 0]} {
  set spoiled [[ord::get_db_block] findInst [lindex $capture_macros 0]]
  [$spoiled findITerm clk] disconnect
  puts "clock report: spoiled, [lindex $capture_macros 0]/clk has no clock"
}

# Read the late rising arrival of core_clk at a clock pin, at SS unless another scene is named
proc arrival {pin {scene ss}} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      return $late
    }
  }
  error "clock report: no clock arrival at [get_full_name $pin] in $scene"
}

# Collect the registers and macro clock pins of core_clk
# The spare flops take no edge in the functional modes, since their gates open only in shift.
set registers {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set master [get_property [get_property $pin instance] ref_name]
  if {![string match ICG* $master] && $master ni $macro_masters && ![string match spare_g* [get_full_name [get_property $pin instance]]]} {
    lappend registers $pin
  }
}
set macros {}
foreach name [concat $capture_macros $bank_macros(0) $bank_macros(1) $twiddle_macros] {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend macros $pin
    }
  }
}
# The spare flops' gates are sinks too, though the gates pass no edge in the functional modes
set spare_gates [get_pins -quiet spare_g*_gate_core/CLK]
puts "clock report: [llength $registers] registers, [llength $macros] macro clock pins and [llength $spare_gates] spare gates on core_clk"
if {[llength $registers] == 0 || [llength $macros] == 0} {
  error "clock report: core_clk reaches no registers or no macros"
}

# Measure the insertion at every sink, and the raw spread over all of them
set latest 0.0
set total 0.0
set skew_low 1e9
set skew_high -1e9
foreach pin [concat $registers $macros $spare_gates] {
  set time [arrival $pin]
  set total [expr {$total + $time}]
  if {$time > $latest} {
    set latest $time
    set latest_pin $pin
  }
  set skew_low [expr {min($skew_low, $time)}]
  set skew_high [expr {max($skew_high, $time)}]
}
set mean [expr {$total / ([llength $registers] + [llength $macros] + [llength $spare_gates])}]
set skew [expr {$skew_high - $skew_low}]
set macro_times [lsort -real [lmap pin $macros {arrival $pin}]]

# Read the registers and the macro clock pins apart at both corners
set spreads [dict create]
foreach scene {ss ff} {
  set register_times [lsort -real [lmap pin $registers {arrival $pin $scene}]]
  set times [dict create]
  foreach pin $macros {
    dict set times [get_full_name $pin] [arrival $pin $scene]
  }
  set spare_times [lmap pin $spare_gates {arrival $pin $scene}]
  set all_times [lsort -real [concat $register_times [dict values $times] $spare_times]]
  set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  dict set spreads $scene [dict create register_mean $register_mean \
                             register_skew [expr {[lindex $register_times end] - [lindex $register_times 0]}] \
                             raw [expr {[lindex $all_times end] - [lindex $all_times 0]}] macros $times]
}

# Split the insertion by stage
set at_gate [arrival [get_pins $clock_gate/CLK]]
set at_mux [arrival [get_pins $clock_mux/Y]]

# Judge each figure against its limit
set lines {}
set failed 0
proc judge {label value limit note} {
  set passed [expr {$value <= $limit}]
  if {!$passed} {
    incr ::failed
  }
  lappend ::lines [format "%s %-28s %7.1f ps  limit %5.1f ps  %s" [expr {$passed ? "PASS" : "FAIL"}] $label $value \
                     $limit $note]
}
judge "pin to mux output" $at_mux [dict get $limits pin_to_mux_output] \
  [format "%.1f ps to %s, %.1f ps in the gate and OR3" $at_gate $clock_gate [expr {$at_mux - $at_gate}]]
judge "tree, longest" [expr {$latest - $at_mux}] [dict get $limits tree] \
  [format "mean %.1f ps" [expr {$mean - $at_mux}]]
judge "insertion, longest" $latest [dict get $limits insertion] \
  [format "mean %.1f ps, longest at [get_full_name $latest_pin]" $mean]
judge "skew, all sinks" $skew [dict get $limits skew] \
  [format "raw spread of %d sinks, registers' own %.1f ps, macros at %.1f to %.1f ps" \
     [expr {[llength $registers] + [llength $macros] + [llength $spare_gates]}] [dict get $spreads ss register_skew] \
     [lindex $macro_times 0] [lindex $macro_times end]]

# Match the narrow insertion to the wide one
if {$mode eq "narrow"} {
  set wide_file $report_dir/clock_wide.txt
  if {![file exists $wide_file]} {
    error "clock report: $wide_file is missing, so the narrow insertion has nothing to match"
  }
  set wide [dict create]
  set file [open $wide_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^figure (\S+) (\S+)$} $line -> name value]} {
      dict set wide $name $value
    }
  }
  close $file
  if {![dict exists $wide insertion] || ![dict exists $wide mean]} {
    error "clock report: $wide_file holds no insertion figures"
  }
  judge "match, longest" [expr {abs($latest - [dict get $wide insertion])}] [dict get $limits match] \
    [format "pll_fast %.1f ps, pll_slow %.1f ps" [dict get $wide insertion] $latest]
  judge "match, mean" [expr {abs($mean - [dict get $wide mean])}] [dict get $limits match] \
    [format "pll_fast %.1f ps, pll_slow %.1f ps" [dict get $wide mean] $mean]
}

# Show the spread at both corners, and each macro pin against the registers' mean
foreach scene {ss ff} {
  set figures [dict get $spreads $scene]
  set offsets [lmap {pin time} [dict get $figures macros] {expr {[dict get $figures register_mean] - $time}}]
  set offsets [lsort -real $offsets]
  lappend lines [format "info %-28s %7.1f ps  registers' own %.1f ps, mean %.1f ps; macros ahead by %.1f to %.1f ps" \
                   "spread at [string toupper $scene], all sinks" [dict get $figures raw] \
                   [dict get $figures register_skew] [dict get $figures register_mean] [lindex $offsets 0] \
                   [lindex $offsets end]]
}
lappend lines [format "info %-28s %9s %9s  (ps ahead of the registers' mean, late arrivals)" "macro clock pin" SS FF]
foreach {pin time} [dict get $spreads ss macros] {
  lappend lines [format "info %-28s %9.1f %9.1f" [string map {u_fft/ {} u_capture/ {} /u_macro {}} $pin] \
                   [expr {[dict get $spreads ss register_mean] - $time}] \
                   [expr {[dict get $spreads ff register_mean] - [dict get $spreads ff macros $pin]}]]
}

# Show the length of each PLL wire, from its port buffer to its clock gate
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {port gate} $clock_gates {
  set clock_pin [[sta::sta_to_db_inst [get_cells $gate]] findITerm CLK]
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "clock report: nothing drives the clock pin of $gate"
  }
  lassign [$driver getAvgXY] - x1 y1
  lassign [$clock_pin getAvgXY] - x2 y2
  lappend lines [format "info %-28s %7.1f um  from [[$driver getInst] getName] to $gate, slew %.1f ps there" \
                   "$port wire" [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}] \
                   [get_property [get_pins $gate/CLK] slew_max_rise]]
}

# Show the hold margin at the macro inputs, CRPR credited, at both corners
set macro_inputs {}
foreach name [concat $capture_macros $bank_macros(0) $bank_macros(1) $twiddle_macros] {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      lappend macro_inputs $pin
    }
  }
}
foreach scene {ss ff} {
  set path [lindex [find_timing_paths -path_delay min -scenes $scene -to $macro_inputs -group_path_count 1] 0]
  if {$path eq ""} {
    error "clock report: no hold path into the macros at [string toupper $scene]"
  }
  lappend lines [format "info %-28s %7.1f ps  at %s, CRPR %.1f ps" "macro input hold, [string toupper $scene]" \
                   [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                   [expr {-1e12 * [$path check_crpr]}]]
}

# Show the timing of the mode behind the tree, before any repair
lappend lines [format "info %-28s %7.1f ps  TNS %.1f ps, hold worst slack %.1f ps at FF" "setup worst slack, SS" \
                 [worst_slack -scene ss -max] [total_negative_slack -scene ss -max] [worst_slack -scene ff -min]]

# Show the other trees
foreach clock {rf_clk hclk dfab_clk} {
  set pins [lsearch -all -inline -not -glob [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] \
                                                 {get_full_name $pin}] spare_g*]
  set times [lsort -real [lmap pin $pins {arrival [get_pins $pin]}]]
  lappend lines [format "info %-28s %7.1f ps  to %.1f ps, skew %.1f ps over %d registers" "$clock insertion" \
                   [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] \
                   [llength $times]]
}

# Print and keep the figures
set file [open $report_dir/clock_$mode.txt w]
foreach line $lines {
  puts $line
  puts $file $line
}
foreach {name value} [list insertion $latest mean $mean skew $skew pin_to_mux $at_gate mux $at_mux] {
  puts $file [format "figure %s %.3f" $name $value]
}
close $file
report_checks -path_delay max -scenes ss -to [get_property $latest_pin instance] -format full_clock_expanded \
  > $report_dir/clock_path_$mode.txt
set judged [llength [lsearch -all -regexp $lines {^(PASS|FAIL)}]]
puts "clock report: $failed of $judged figures over their limits, see $report_dir/clock_$mode.txt"
if {$failed > 0} {
  exit 1
}

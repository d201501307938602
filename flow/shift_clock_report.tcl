# Walpolar-DFE clock trees in shift

source flow/settings.tcl
source flow/scenes.tcl
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set layout [setting CLOCK_LAYOUT $build_dir/final/$design.odb]
set report_dir [setting CLOCK_REPORT_DIR $build_dir/final]
set spef [setting CLOCK_SPEF ""]
file mkdir $report_dir

# Read the layout and time shift at SS and FF
read_scene_libraries
puts "shift clock report: $layout"
read_db $layout
set spef_args {}
if {$spef ne ""} {
  read_spef -name extracted $spef
  set spef_args {-spef extracted}
}
set ::clock_tree_built 1
read_sdc -mode shift constraints/shift.sdc
set_mode shift
set_propagated_clock [all_clocks]
define_scene ss -mode shift -liberty $slow_scene_libs {*}$spef_args
define_scene ff -mode shift -liberty $fast_scene_libs {*}$spef_args
if {$spef eq ""} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
reread_mode_sdcs shift

# Cut one branch from the scan gate for the self-test
if {[setting CLOCK_SPOIL 0] eq "1"} {
  set pin [sta::sta_to_db_pin [get_pins [dict get $scan_branch_pins rf]]]
  [$pin getInst] setDoNotTouch 0
  [$pin getNet] setDoNotTouch 0
  $pin disconnect
  puts "shift clock report: spoiled, the rf mux has no scan clock"
}
# Or hold one spare gate shut, so that its flops take no scan_clk edge
if {[setting CLOCK_SPOIL 0] eq "spare"} {
  set_case_analysis 0 [get_pins spare_g00_gate_core/SE]
  puts "shift clock report: spoiled, spare_g00_gate_core held shut"
}

# Read the rising scan_clk arrival at a pin, midway between early and late
proc arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\(scan_clk \^\)} $line] && [regexp {r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  return ""
}

# Sort the scan_clk registers by the tree that their mux heads
set trees {core hclk rf dfab}
set tree_of_mux [dict create]
foreach {tree pin} $scan_branch_pins {
  dict set tree_of_mux [file dirname $pin] $tree
}
proc tree_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [string map {\\ {}} [[$driver getInst] getName]]
    if {[dict exists $::tree_of_mux $name]} {
      return [dict get $::tree_of_mux $name]
    }
    set net ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return ""
    }
  }
  return ""
}
set pins_of [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set master [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $master] || $master in $macro_masters} {
    continue
  }
  set tree [tree_of $pin]
  if {$tree ne ""} {
    dict lappend pins_of $tree $pin
  }
}

# Measure each tree and its mux at both corners
set lines {}
lappend lines [format "%-6s %9s %9s %9s %9s %9s %9s %7s" tree "mux FF" "mean FF" "skew FF" "mux SS" "mean SS" \
                 "skew SS" registers]
set means [dict create]
foreach tree $trees {
  if {![dict exists $pins_of $tree]} {
    error "shift clock report: no register on the $tree tree"
  }
  set row [list $tree]
  set mux_pin [get_pins [file dirname [dict get $scan_branch_pins $tree]]/Y]
  foreach scene {ff ss} {
    set mux [arrival $mux_pin $scene]
    set times {}
    foreach pin [dict get $pins_of $tree] {
      set time [arrival $pin $scene]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {$mux eq "" || [llength $times] == 0} {
      error "shift clock report: scan_clk reaches no register on the $tree tree at [string toupper $scene]"
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $tree $scene $mean
    lappend row $mux $mean [expr {[lindex $times end] - [lindex $times 0]}]
  }
  lappend lines [format "%-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %7d" {*}$row [llength [dict get $pins_of $tree]]]
}

# Show each tree against the core tree, and the pass-through against the inputs' reference
foreach scene {ff ss} {
  set path [lindex [find_timing_paths -path_delay min -scenes $scene -from [get_ports dfab_in*] -group_path_count 1] 0]
  if {$path eq ""} {
    error "shift clock report: no hold path from dfab_in at [string toupper $scene]"
  }
  set reference [get_property [lindex [get_property $path points] 0] arrival]
  set core [dict get $means core $scene]
  lappend lines [format "%s: hclk %+.1f ps, rf %+.1f ps, dfab %+.1f ps on the core tree's mean; dfab %+.1f ps on the inputs' reference (%.1f ps)" \
                   [string toupper $scene] [expr {[dict get $means hclk $scene] - $core}] \
                   [expr {[dict get $means rf $scene] - $core}] [expr {[dict get $means dfab $scene] - $core}] \
                   [expr {[dict get $means dfab $scene] - $reference}] $reference]
}

# Time the spare flops in shift: their scan inputs, and the scan outputs of the chains that end on them
# A spare gate's functional enable is tied low and scan_en opens it in shift. The sign-off timer takes such a
# gate as shut in shift too (signoff/pending), so this report times these paths with the flow's timer on the
# final layout, and fails on any that has no path or misses at SS (setup) or FF (hold).
set spare_ends {}
foreach pin [get_pins -quiet spare_g*_flop_*/SI] {
  lappend spare_ends $pin
}
set scan_outputs {}
foreach port [get_ports scan_out*] {
  set path [lindex [find_timing_paths -path_delay max -scenes ss -to $port -group_path_count 1] 0]
  if {$path ne "" && [string match spare_g* [get_full_name [get_property [get_property $path startpoint] instance]]]} {
    lappend scan_outputs $port
  }
}
if {[llength $spare_ends] == 0} {
  error "shift clock report: no spare flop in the layout"
}
set untimed {}
set missed {}
set worst [dict create max 1e9 min 1e9]
foreach end [concat $spare_ends $scan_outputs] {
  foreach {delay scene} {max ss min ff} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $end -group_path_count 1] 0]
    set name [get_full_name $end]
    if {$path eq "" || ![string is double -strict [get_property $path slack]]} {
      lappend untimed "$name ($delay at [string toupper $scene])"
      continue
    }
    set slack [get_property $path slack]
    dict set worst $delay [expr {min([dict get $worst $delay], $slack)}]
    if {$slack < 0} {
      lappend missed [format "%s (%s at %s, %.1f ps)" $name $delay [string toupper $scene] $slack]
    }
  }
}
lappend lines [format "spare flops in shift: %d scan inputs and %d scan outputs behind spare flops, %d untimed, %d missed; worst setup %.1f ps at SS, worst hold %.1f ps at FF" \
                 [llength $spare_ends] [llength $scan_outputs] [llength $untimed] [llength $missed] \
                 [dict get $worst max] [dict get $worst min]]
if {[llength $untimed] > 0 || [llength $missed] > 0} {
  foreach fault [lrange [concat $untimed $missed] 0 19] {
    puts "  spare flop path fault: $fault"
  }
  error "shift clock report: [llength $untimed] spare flop paths untimed and [llength $missed] missed in shift"
}

# Print and keep the figures
set file [open $report_dir/clock_shift.txt w]
foreach line $lines {
  puts "  $line"
  puts $file $line
}
close $file
puts "shift clock report: $report_dir/clock_shift.txt"

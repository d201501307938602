# Walpolar-DFE scan clock branch arrivals

source flow/settings.tcl
source flow/scenes.tcl
set layout $::env(BRANCH_LAYOUT)
set result_file $::env(BRANCH_RESULT)

# Read the layout and time shift at SS and FF
read_scene_libraries
read_db $layout
define_mode_scenes shift
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# Take a global routing estimate where one is given, else estimate from the placement
if {[info exists ::env(BRANCH_SPEF)]} {
  read_spef $::env(BRANCH_SPEF)
} else {
  estimate_parasitics -placement
}
reread_mode_sdcs shift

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
  error "branch arrivals: no scan_clk at [get_full_name $pin] in $scene"
}

# Measure each mux output, the dfab registers and the inputs' launch
set result [dict create]
foreach scene {shift_ff shift_ss} {
  foreach {tree pin} $scan_branch_pins {
    set output [get_pins [file dirname $pin]/Y]
    dict set result $scene $tree [arrival $output $scene]
  }
  set times {}
  foreach pin [all_registers -clock scan_clk -clock_pins] {
    if {[string match u_passthru/* [get_full_name $pin]]} {
      lappend times [arrival $pin $scene]
    }
  }
  if {[llength $times] == 0} {
    error "branch arrivals: no pass-through register on scan_clk"
  }
  dict set result $scene passthru [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set path [lindex [find_timing_paths -path_delay min -scenes $scene -from [get_ports dfab_in*] -group_path_count 1] 0]
  if {$path eq ""} {
    error "branch arrivals: no path from dfab_in in $scene"
  }
  dict set result $scene reference [get_property [lindex [get_property $path points] 0] arrival]
}
# Keep the arrival at each cell of the branches
set file [open [file rootname $result_file]_cells.txt w]
foreach {tree pin} $scan_branch_pins {
  set pins [concat [get_pins -quiet clkbuf_scan_${tree}*/Y] [get_pins $pin]]
  foreach cell_pin $pins {
    puts $file [format "%-5s %8.1f %8.1f  %s" $tree [arrival $cell_pin shift_ff] [arrival $cell_pin shift_ss] \
                  [get_full_name $cell_pin]]
  }
}
close $file

# Try other masters on the driver and on the last pad of each branch
if {[info exists ::env(BRANCH_TRIAL)]} {
  foreach {tree pin} $scan_branch_pins {
    set cells [list driver [get_cells clkbuf_scan_$tree]]
    set pads [lsort -dictionary [lmap cell [get_cells -quiet clkbuf_scan_${tree}_pad*] { get_full_name $cell }]]
    if {[llength $pads] > 0} {
      lappend cells pad [get_cells [lindex $pads end]]
    }
    foreach {role cell} $cells {
      set inst [sta::sta_to_db_inst $cell]
      set own [$inst getMaster]
      $inst setDoNotTouch 0
      foreach master $::env(BRANCH_TRIAL) {
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict set result trial $tree $role $master [arrival [get_pins [file dirname $pin]/Y] shift_ff]
      }
      $inst swapMaster $own
    }
  }
}

set file [open $result_file w]
puts $file $result
close $file
puts "branch arrivals: $result"

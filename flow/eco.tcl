# Walpolar-DFE metal-only ECO

source flow/settings.tcl
source flow/reports.tcl
source flow/scenes.tcl
source flow/routing.tcl

# Read both corners' libraries and the start layout with its rejoins made
read_scene_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
puts "eco: $::env(ECO_DEF)"
set_dont_use $dont_use_cells
set timing_modes {wide narrow shift}
define_mode_scenes $timing_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# The changed layout is the release's final layout
set stage final
set dir $build_dir/$stage
file mkdir $dir
set block [ord::get_db_block]
set changes_file $::env(ECO_CHANGES)

# Find a pin by its full name, instance and terminal
proc eco_pin {name} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name term_name]} {
    error "eco: $name is not INSTANCE/PIN"
  }
  if {[dict exists $::spares $inst_name]} {
    set inst_name [dict get $::spares $inst_name]
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name in the start layout"
  }
  set pin [$inst findITerm $term_name]
  if {$pin eq "NULL"} {
    error "eco: cell $inst_name has no pin $term_name"
  }
  return $pin
}

# Find the nearest free spare of a kind
# A spare is free while its output drives nothing and every input sits on its group's ties.
proc eco_spare {kind near_name} {
  set near [$::block findInst $near_name]
  if {$near eq "NULL"} {
    error "eco: no cell $near_name to take a spare near"
  }
  lassign [$near getLocation] x y
  set best ""
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    if {![regexp "^(spare_g\[0-9\]+)_${kind}_\[0-9\]+\$" [$inst getName]] || [$inst getName] in [dict values $::spares]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        set free 0
      }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}
          && ($net eq "NULL" || ![regexp {^spare_g[0-9]+_(high|low)$} [$net getName]])} {
        set free 0
      }
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$free && $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of kind $kind"
  }
  return [list $best [expr {$best_distance / 1000.0}]]
}

# Read the change list
set spares [dict create]
set steps {}
set source [open $changes_file]
foreach line [split [read $source] \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq "" || [string match "rejoin *" $line]} {
    continue
  }
  lappend steps $line
}
close $source
puts "eco: [llength $steps] changes for the router in $changes_file, its rejoins made already"

# Apply the changes inside an incremental global route
set touched [dict create]
set records {}
if {[llength $steps] > 0} {
  global_route -start_incremental
}
foreach step $steps {
  set words [regexp -all -inline {\S+} $step]
  switch -- [lindex $words 0] {
    spare {
      lassign $words command label kind near
      lassign [eco_spare $kind $near] inst distance
      dict set spares $label [$inst getName]
      $inst setDoNotTouch 0
      lappend records [format "spare %s: %s, %.1f um from %s" $label [$inst getName] $distance $near]
    }
    disconnect {
      set pin [eco_pin [lindex $words 1]]
      set net [$pin getNet]
      if {$net eq "NULL"} {
        error "eco: [lindex $words 1] is on no net"
      }
      dict set touched [$net getName] $net
      $pin disconnect
      lappend records "disconnect [lindex $words 1] from [$net getName]"
    }
    connect {
      set pin [eco_pin [lindex $words 1]]
      set driver [eco_pin [lindex $words 2]]
      set net [$driver getNet]
      if {$net eq "NULL"} {
        error "eco: [lindex $words 2] drives no net"
      }
      if {[$pin getNet] ne "NULL"} {
        error "eco: [lindex $words 1] is still on [[$pin getNet] getName]; disconnect it first"
      }
      $pin connect $net
      dict set touched [$net getName] $net
      lappend records "connect [lindex $words 1] to [$net getName]"
    }
    default {
      error "eco: cannot read '$step' in $changes_file"
    }
  }
}
foreach record $records {
  puts "eco: $record"
}

# Route only the changed nets again
if {[llength $steps] > 0} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route: [dict keys $touched]"
  global_route -end_incremental
  set pin_blockages [block_macro_pin_edges $block]
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $dir/route.rpt -verbose 1
  free_macro_pin_edges $pin_blockages
}
global_connect

# Keep the change record
set file [open $dir/changes.txt w]
foreach record $records {
  puts $file $record
}
puts $file "nets routed again: [lsort [dict keys $touched]]"
close $file

# Write the changed layout and netlist
write_db $dir/$design.odb
write_def $dir/$design.def
write_verilog $dir/$design.v
puts "eco: layout in $dir"

# Count the router's violations and time every scene on the extracted wires
# Timing is repaired only by routing and by spare buffers and delay cells named in the change list, so a
# miss stops the stage here for a new list.
detailed_route -check_only -output_drc $dir/drc.rpt -verbose 0
set report [open $dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $dir/antenna.rpt]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $dir/$design.spef
reread_mode_sdcs $timing_modes
report_scenes $timing_modes $dir/scenes.txt
set file [open $dir/report.txt w]
puts $file "router violations    $violations"
puts $file "antenna nets         $antennas"
close $file
set misses 0
foreach mode $timing_modes {
  foreach corner {ss ff} {
    foreach check {-max -min} {
      if {[worst_slack -scene ${mode}_$corner $check] < 0} {
        incr misses
      }
    }
  }
}
if {$violations > 0 || $misses > 0} {
  error "eco: $violations router violations and $misses scene checks missed; repair through the change list"
}

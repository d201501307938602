# Walpolar-DFE stage check

source flow/settings.tcl
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $mode_sdc}]
set check_layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : 1}]
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build_dir/place"}]
file mkdir $out

set results {}
proc judge {item passed detail {faults {}}} {
  lappend ::results $passed
  puts [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  foreach fault [lrange $faults 0 19] {
    puts "       $fault"
  }
  if {[llength $faults] > 20} {
    puts "       and [expr {[llength $faults] - 20}] more"
  }
}

# Read the libraries and the placed design
foreach lib $slow_libs {
  read_liberty $lib
}
if {[info exists ::env(CHECK_DEF)]} {
  set layout $::env(CHECK_DEF)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
} else {
  set layout [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place/$design.odb"}]
  read_db $layout
}
puts "check_stage: $layout with $sdc_file"
set block [ord::get_db_block]

# Read the constraints and keep their messages
# Every warning fails here, since a pattern that matches nothing only warns and leaves its
# constraint out.
utl::redirectStringBegin
set read_failed [catch {read_sdc $sdc_file} read_error]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
set warnings {}
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} {
    lappend warnings $line
  }
}
if {$read_failed} {
  lappend warnings "read_sdc stopped: $read_error"
}
set unmatched [llength [lsearch -all -regexp $warnings {not found|does nothing|matches nothing}]]
judge constraints [expr {[llength $warnings] == 0}] \
  "[llength $warnings] warnings, $unmatched of them on objects that match nothing, in $sdc_file" $warnings

# Find the unconstrained endpoints
# A port that carries a generated clock, such as core_clk_out, is a clock source and no data endpoint.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set report [utl::redirectStringEnd]
set endpoints {}
set listing 0
foreach line [split $report \n] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    if {$name ni $clock_sources} {
      lappend endpoints $name
    }
  } else {
    set listing 0
  }
}
# A spare flop's gate has its functional enable tied low, so in a mode that holds scan_en at 0 the flop
# takes no clock edge and its inputs have no required time by design. Those endpoints are counted apart,
# and only where the flop's clock pin carries no clock in this mode; a clocked spare flop stays a fault.
set unclocked_spares {}
set faults {}
foreach name $endpoints {
  if {[regexp {^(spare_g[0-9]+_flop_[a-z]+_[0-9]+)/(SI|SE|D)$} $name -> flop]
      && [llength [get_property [get_pins $flop/CLK] clocks]] == 0} {
    lappend unclocked_spares $name
  } else {
    lappend faults $name
  }
}
judge "unconstrained endpoints" [expr {[llength $faults] == 0}] \
  "[llength $faults] endpoints without a required time" $faults
if {[llength $unclocked_spares] > 0} {
  puts [format "note %-22s %s" "unclocked spare flops" \
          "[llength $unclocked_spares] inputs of spare flops without a required time, since no clock reaches their gates in this mode"]
}

if {$check_layout} {
  # Check the placement, macros included
  set placement_failed [catch {check_placement -verbose -report_file_name $out/placement_faults.txt} message]
  judge placement [expr {!$placement_failed}] \
    [expr {$placement_failed ? "illegal, see $out/placement_faults.txt ($message)" : "legal"}]

  # Check that every shape of each supply reaches its pins
  foreach net {VDD VSS} {
    file delete $out/grid_faults_$net.txt
    set grid_failed [catch {check_power_grid -net $net -error_file $out/grid_faults_$net.txt} message]
    judge "$net grid" [expr {!$grid_failed}] \
      [expr {$grid_failed ? "shapes cut off, see $out/grid_faults_$net.txt ($message)" : "every shape connected"}]
  }

  # Check the supply pins of every instance
  set loose {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq {NULL} ? {nothing} : [$net getName]}]"
      }
    }
  }
  judge "supply pins" [expr {[llength $loose] == 0 && $pins > 0}] \
    "$pins supply pins, [llength $loose] not on VDD or VSS" $loose
}

# Sum up
set failed [llength [lsearch -all $results 0]]
set passed [expr {[llength $results] - $failed}]
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}

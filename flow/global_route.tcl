# Walpolar-DFE global routing and repair

set from_stage cts
source flow/load_scenes.tcl
set stage global_route
set dir $build_dir/$stage
file mkdir $dir

# Collect the PLL wires
set block [ord::get_db_block]
set pll_nets {}
foreach {port gate} $clock_gates {
  lappend pll_nets [[[$block findBTerm $port] getNet] getName]
  lappend pll_nets [[[[$block findInst $gate] findITerm CLK] getNet] getName]
}

# Follow the bus from stage 1 through its repeaters
proc bus_nets {block} {
  set nets {}
  set pending {}
  foreach inst [$block getInsts] {
    if {[string match u_passthru/u_stage1_data* [string map {\\ {}} [$inst getName]]]} {
      lappend pending $inst
    }
  }
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend nets [$net getName]
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
            lappend pending [$load getInst]
          }
        }
      }
    }
  }
  return $nets
}
puts "global route: [llength $pll_nets] PLL wires, [llength [bus_nets $block]] pass-through nets"

# Route signals on M2 to M7 and clock trunks on M6 and M7
# M1 stays for pin access only. A router wire on M1 that crosses another pin over the cell's V0 widens
# the M1 around that V0, which the V0 width rule (V0.M1.AUX.3) forbids.
set_routing_layers -signal M2-M7 -clock M6-M7

# Keep room for pin access on the lower layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.15

# Lift the pass-through bus to M6 and M7
# No OpenROAD command holds a signal net to a layer range. Triple spacing below M6 makes the lower
# layers dear for the bus, so the router takes it over the macros on M6 instead of M4.
create_ndr -name passthru_upper -spacing {M2:M5 *3}
foreach net [bus_nets $block] {
  assign_ndr -ndr passthru_upper -net $net
}

# Route
puts "global route: signals on M2-M7, clock trunks on M6-M7"
tee -file $dir/congestion_first.txt \
  [list global_route -allow_congestion -verbose -congestion_report_file $dir/congestion_first.rpt]
estimate_parasitics -global_routing
reread_mode_sdcs $timing_modes
puts [format "global route: routed, setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]

# Repair on the routed wires in every scene and reroute the changed nets
# Hold is repaired in all modes at both corners: shift pads the crossing flops' D pins, which scan_clk
# times as one clock, and FF pads the macro inputs.
set cell_count [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
report_scenes $timing_modes $dir/scenes_before_hold.txt
# Free the kit's delay cells for hold, since the shift-mode crossings and the FF macro inputs need
# 20 to 140 ps each and the smallest buffer gives about 12 ps.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells
set hold_margin 12
set hold_buffer_percent 8
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count

# Repair the slew behind the new delay cells, whose outputs are slow
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
tee -file $dir/congestion.txt [list global_route -end_incremental -verbose -congestion_report_file $dir/congestion.rpt]
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cell_count}]
check_placement -verbose -report_file_name $dir/placement_faults.txt
estimate_parasitics -global_routing -spef_file $dir/$design.spef
puts [format "global route: repaired, setup %.2f ps, hold %.2f ps, %d cells added" \
        [worst_slack -max] [worst_slack -min] $added]
report_scenes $timing_modes $dir/scenes.txt

# Save the routed design
write_guides $dir/$design.guide
write_db $dir/$design.odb
write_def $dir/$design.def
write_verilog $dir/$design.v
puts "global route: checkpoint in $dir"

# Measure the planned wires by layer for a set of nets
proc layer_share {guide_file nets} {
  set lengths [dict create]
  set wanted [dict create]
  foreach net $nets {
    dict set wanted $net 1
  }
  set file [open $guide_file]
  set net ""
  while {[gets $file line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
      set net $line
    } elseif {[llength $line] == 5 && [dict exists $wanted $net]} {
      lassign $line x1 y1 x2 y2 layer
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + max($x2 - $x1, $y2 - $y1)}]
    }
  }
  close $file
  return $lengths
}

# Check the layers of the PLL wires and the pass-through bus
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lines {}
foreach {label nets} [list "PLL wires" $pll_nets "pass-through" [bus_nets $block]] {
  set lengths [layer_share $dir/$design.guide $nets]
  set total 0
  set upper 0
  foreach {layer length} $lengths {
    incr total $length
    if {$layer in {M6 M7}} {
      incr upper $length
    }
  }
  set microns {}
  foreach {layer length} $lengths {
    lappend microns "$layer [expr {round($length / $dbu)}]"
  }
  lappend lines [format "%-20s %d nets, %.1f%% of the guide length on M6 and M7, um by layer: %s" $label \
                   [llength $nets] [expr {$total > 0 ? 100.0 * $upper / $total : 0}] [join [lsort $microns] ", "]]
}

# Report timing and congestion
foreach {label check} {setup -max hold -min} {
  lappend lines [format "%-5s WNS %9.2f ps  TNS %12.2f ps  worst slack %9.2f ps  (wires from global routing)" \
                   $label [expr {min(0.0, [worst_slack $check])}] [total_negative_slack $check] [worst_slack $check]]
}
report_checks -path_delay max -group_path_count 5 -format end > $dir/setup_ends.txt
report_checks -path_delay min -group_path_count 5 -format end > $dir/hold_ends.txt
report_checks -path_delay max > $dir/setup_path.txt
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
}
lappend lines [format "cells                %12.2f um2 %8d, %d added by repair" $area $cells $added]

# Read the overflow of the final route
set report [open $dir/congestion.txt]
foreach line [split [read $report] \n] {
  regexp {^Total\s+\d+\s+\d+\s+(\S+)\s+(.*)$} $line -> usage overflow
  regexp {Tightest area (.*)$} $line -> tightest
}
close $report
if {![info exists overflow] || ![info exists tightest]} {
  error "global route: no congestion figures in $dir/congestion.txt"
}
lappend lines "routing usage        $usage, overflow H / V / total $overflow"
lappend lines "tightest area        $tightest"

set file [open $dir/report.txt w]
foreach line $lines {
  puts "  $line"
  puts $file $line
}
close $file

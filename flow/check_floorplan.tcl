# Walpolar-DFE floorplan and scan check

source flow/settings.tcl
source flow/scan_trace.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place/$design.def"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build_dir/synth/$design.v"}]
set chain_record [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/scan_stitch/chains.txt"}]

# Targets of the plan and the interface
set target_utilization 54.0
set utilization_tolerance 0.5
set target_aspect 1.25
set aspect_tolerance 0.005
set upright {R0 MY MX R180}
set target_chains 16
set top_signal_layer 7
set target_edges {
  bottom {rx_valid rx_ant0_i* rx_ant0_q* rx_ant1_i* rx_ant1_q* rf_clk rf_rst_n pll_fast_clk pll_slow_clk
          core_rst_n scan_clk scan_en scan_in* scan_out* test_mode}
  top    {el_valid el_data* el_tag* el_ready core_clk_out hclk hresetn ahb_*}
  left   {dfab_in* dfab_clk dfab_rst_n}
  right  {dfab_out*}
}

set results {}
proc judge {item passed detail} {
  lappend ::results $passed
  puts [format "%s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    judge $item 0 "could not run: $message"
  }
}

# Read the kit and the layout
puts "check: $layout against $netlist and $chain_record"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Utilization from the synthesized netlist with scan flops
check utilization {
  set twin_of [dict create]
  foreach {flop twin} $scan_twins {
    foreach flavour {R L SL} {
      dict set twin_of ${flop}_ASAP7_75t_$flavour ${twin}_ASAP7_75t_$flavour
    }
  }
  set sized 0.0
  set counted 0
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S} $line -> name]} {
      continue
    }
    if {[dict exists $twin_of $name]} {
      set name [dict get $twin_of $name]
    }
    set master [$db findMaster $name]
    if {$master ne "NULL"} {
      set sized [expr {$sized + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr counted
    }
  }
  close $file
  if {$counted == 0} {
    error "no cells found in $netlist"
  }
  set percent [expr {100 * $sized / ($core_width * $core_height)}]
  judge utilization [expr {abs($percent - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% of the core (%d cells, %.1f um2 with scan flops and macros), target %.0f%%" \
       $percent $counted $sized $target_utilization]
  judge "utilization setting" [expr {abs(100 * $core_utilization - $target_utilization) < 0.01}] \
    "core_utilization $core_utilization"
}

# Outline
check outline {
  set aspect [expr {$core_width / $core_height}]
  judge outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "core %.3f x %.3f um, aspect %.4f, target %.2f wide east-west" $core_width $core_height \
       $aspect $target_aspect]
}

# Macros: count, orientation, grid and halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check macros {
  judge "macro count" [expr {[llength $macros] == 22}] "[llength $macros] macros, 22 planned"
  set turned {}
  set off_grid {}
  foreach inst $macros {
    if {[$inst getOrient] ni $upright} {
      lappend turned "[plain_name [$inst getName]] [$inst getOrient]"
    }
    set box [$inst getBBox]
    set dx [expr {([$box xMin] - [$core xMin]) % round($site_width * $dbu)}]
    set dy [expr {([$box yMin] - [$core yMin]) % round($row_height * $dbu)}]
    if {$dx != 0 || $dy != 0 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend off_grid [plain_name [$inst getName]]
    }
  }
  judge "macro orientation" [expr {[llength $turned] == 0}] \
    [expr {[llength $turned] ? "turned: [join $turned {, }]" : "all upright"}]
  judge "macro grid" [expr {[llength $off_grid] == 0}] \
    [expr {[llength $off_grid] ? "off the rows or not fixed: [join $off_grid {, }]" : "on sites and rows, fixed"}]
  set not_upright {}
  foreach orientation $macro_orientations {
    if {$orientation ni $upright} {
      lappend not_upright $orientation
    }
  }
  judge "orientation setting" [expr {[llength $not_upright] == 0}] "macro_orientations {$macro_orientations}"
}

check keep-outs {
  set no_halo {}
  set intruders 0
  set example ""
  set zones {}
  foreach inst $macros {
    set halo [$inst getHalo]
    set box [$inst getBBox]
    if {$halo eq "NULL"} {
      lappend no_halo [plain_name [$inst getName]]
      set sides {0 0 0 0}
    } else {
      set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    set least [expr {round($macro_halo * $dbu)}]
    foreach side $sides {
      if {$side < $least && [plain_name [$inst getName]] ni $no_halo} {
        lappend no_halo [plain_name [$inst getName]]
      }
    }
    lappend zones [list [expr {[$box xMin] - $least}] [expr {[$box yMin] - $least}] \
                     [expr {[$box xMax] + $least}] [expr {[$box yMax] + $least}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        incr intruders
        set example [plain_name [$inst getName]]
        break
      }
    }
  }
  judge "macro halos" [expr {[llength $no_halo] == 0}] \
    [expr {[llength $no_halo] ? "halo under $macro_halo um: [join $no_halo {, }]" : "every macro keeps $macro_halo um"}]
  judge "halo intruders" [expr {$intruders == 0}] \
    [expr {$intruders ? "$intruders cells inside halos, such as $example" : "no cell inside a halo"}]
}

# Pins by interface
check pins {
  set wrong {}
  set unplaced {}
  set checked 0
  set places [dict create]
  foreach bterm [$block getBTerms] {
    set name [plain_name [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box dx] == 0} {
      lappend unplaced $name
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set places $name [list $x $y]
    set edge [expr {$y <= [$die yMin] + $dbu ? "bottom" : $y >= [$die yMax] - $dbu ? "top" :
                    $x <= [$die xMin] + $dbu ? "left" : $x >= [$die xMax] - $dbu ? "right" : "inside"}]
    set expected ""
    foreach {side patterns} $target_edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected $side
        }
      }
    }
    incr checked
    if {$edge ne $expected} {
      lappend wrong "$name on $edge, wanted [expr {$expected eq {} ? {none} : $expected}]"
    }
  }
  judge "pin sides" [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] \
    [expr {[llength $wrong] + [llength $unplaced] ? "[join [concat $wrong $unplaced] {, }]" : "$checked pins on their edges"}]

  lassign [dict get $places pll_fast_clk] fast_x
  lassign [dict get $places pll_slow_clk] slow_x
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set gap [microns [expr {abs($fast_x - $slow_x)}]]
  set offset [microns [expr {abs(($fast_x + $slow_x) / 2 - $centre)}]]
  judge "PLL pins" [expr {$gap <= 2.0 && $offset <= 2.0}] \
    [format "%.3f um apart, %.3f um from the south centre" $gap $offset]

  set uneven 0
  foreach name [dict keys $places dfab_in*] {
    set partner [string map {dfab_in dfab_out} $name]
    if {![dict exists $places $partner] || [lindex [dict get $places $name] 1] != [lindex [dict get $places $partner] 1]} {
      incr uneven
    }
  }
  judge "dfab pin heights" [expr {$uneven == 0}] \
    [expr {$uneven ? "$uneven dfab_out bits not level with dfab_in" : "dfab_out level with dfab_in, bit by bit"}]
}

# Scan chains
proc loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}
# Find the output port that a net reaches, through its port buffer if it has one
proc port_behind_buffers {net} {
  for {set hops 0} {$hops < 3 && $net ne "NULL"} {incr hops} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [lindex $ports 0]
    }
    set buffer_output "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer_output [[$iterm getInst] findITerm Y]
      }
    }
    if {$buffer_output eq "NULL"} {
      return ""
    }
    set net [$buffer_output getNet]
  }
  return ""
}

# Read the chain record: chain, domain, length, first and last flop
proc read_chain_record {path} {
  set record [dict create]
  set file [open $path]
  foreach line [split [string trimright [read $file] \n] \n] {
    set fields [split $line \t]
    if {[llength $fields] == 5 && [string is digit -strict [lindex $fields 0]]} {
      dict set record [lindex $fields 0] [lrange $fields 1 end]
    } elseif {[lindex $fields 0] ne "chain"} {
      close $file
      error "$path: unreadable line {$line}"
    }
  }
  close $file
  return $record
}

check "scan chains" {
  set record [read_chain_record $chain_record]
  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_master [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] 0
    }
  }
  set chains 0
  set faults {}
  set lengths {}
  set domain_lengths [dict create]
  for {set index 0} {$index < $target_chains} {incr index} {
    set bterm [$block findBTerm "$scan_in_port\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend faults "$scan_in_port\[$index\] drives nothing"
      continue
    }
    set net [$bterm getNet]
    set domains {}
    set length 0
    set first ""
    set last ""
    set ended ""
    while {1} {
      set next ""
      set branches 0
      foreach iterm [loads_through_buffers $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [is_scan_master [[$inst getMaster] getName]]} {
          set next $inst
          incr branches
        } elseif {[string match $scan_gate_pattern [plain_name [$inst getName]]] && $pin eq "A"} {
          set ended [port_behind_buffers [[$inst findITerm Y] getNet]]
        }
      }
      if {$branches > 1} {
        lappend faults "chain $index branches after [expr {$last eq {} ? {its input} : [plain_name [$last getName]]}]"
      }
      if {$next eq ""} {
        break
      }
      if {[dict get $scan_flops [$next getName]]} {
        lappend faults "[plain_name [$next getName]] is in two chains"
        break
      }
      dict set scan_flops [$next getName] 1
      lappend domains [scan_domain $next]
      incr length
      if {$first eq ""} {
        set first $next
      }
      set last $next
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    set expected_end "$scan_out_port\[$index\]"
    if {$ended eq "" || [plain_name [$ended getName]] ne $expected_end} {
      lappend faults "chain $index does not reach $expected_end"
    }
    if {[llength [lsort -unique $domains]] != 1 || [lindex $domains 0] eq ""} {
      lappend faults "chain $index spans domains [lsort -unique $domains]"
    }
    if {$last ne "" && [is_sync_first_stage $last]} {
      lappend faults "chain $index ends on [plain_name [$last getName]], a first synchronizer stage"
    }
    if {![dict exists $record $index]} {
      lappend faults "chain $index is not in the record"
    } elseif {$first ne "" && [list [lindex $domains 0] $length [plain_name [$first getName]] [plain_name [$last getName]]] \
                ne [dict get $record $index]} {
      lappend faults "chain $index differs from the record"
    }
    lappend lengths $length
    dict lappend domain_lengths [lindex $domains 0] $length
    incr chains
  }
  dict for {domain counts} $domain_lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
      lappend faults "$domain chains of [join [lsort -integer -unique $counts] /] flops"
    }
  }
  set loose [llength [lsearch -all [dict values $scan_flops] 0]]
  if {$loose > 0} {
    lappend faults "$loose scan flops on no chain"
  }
  judge "scan chains" [expr {$chains == $target_chains && [llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 5] {; }] : "$chains chains as recorded, lengths [lsort -integer -unique $lengths]"}]
  judge "chain setting" [expr {$scan_chain_count == $target_chains}] "scan_chain_count $scan_chain_count"
}

# Scan enable, through its buffer tree and with its own polarity
check "scan enable" {
  set reached [dict create]
  set inverted 0
  set pending [list [[$block findBTerm $scan_enable_port] getNet] 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set next [expr {[string match INV* $master] ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] $next
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        dict set reached [$inst getName] 1
        incr inverted $parity
      }
    }
  }
  set missing 0
  foreach name [dict keys $scan_flops] {
    if {![dict exists $reached $name]} {
      incr missing
    }
  }
  judge "scan enable" [expr {$missing == 0 && $inverted == 0}] \
    "[dict size $reached] SE pins reached, $missing scan flops missed, $inverted inverted"
}

# Routing layers
check "routing layers" {
  lassign [split $signal_layers -] low high
  set low_level [regsub {^M} $low {}]
  set high_level [regsub {^M} $high {}]
  judge "signal layer setting" [expr {$low_level >= 1 && $high_level <= $top_signal_layer}] "signals on $signal_layers"
  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $top_signal_layer} {
          lappend high_pins [plain_name [$bterm getName]]
        }
      }
    }
  }
  judge "signal pin layers" [expr {[llength $high_pins] == 0}] \
    [expr {[llength $high_pins] ? "above M$top_signal_layer: [join [lrange $high_pins 0 5] {, }]" : "all signal pins on M$top_signal_layer or below"}]
}

# Sum up
set failed [llength [lsearch -all $results 0]]
set passed [expr {[llength $results] - $failed}]
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}

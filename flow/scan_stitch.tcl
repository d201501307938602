# Walpolar-DFE scan chain stitching

set from_stage global_place
source flow/load.tcl
source flow/scan_trace.tcl
set stage scan_stitch
file mkdir $build_dir/$stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band_width [expr {10 * $row_height}]

# Collect the scan flops by domain and place
set flops [dict create]
set first_stages 0
foreach inst [$block getInsts] {
  if {![is_scan_master [[$inst getMaster] getName]]} {
    continue
  }
  set domain [scan_domain $inst]
  if {$domain eq ""} {
    error "scan_stitch: [plain_name [$inst getName]] is a scan flop without a scan clock"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set first [is_sync_first_stage $inst]
  incr first_stages $first
  dict lappend flops $domain [list $inst $x $y $first]
}
set total 0
dict for {domain members} $flops {
  incr total [llength $members]
  puts "scan_stitch: $domain has [llength $members] scan flops"
}
puts "scan_stitch: $total scan flops, $first_stages of them first synchronizer stages"

# Share the chains among the domains by size
# Each domain gets chains of its own, so no chain crosses a domain and none needs a lock-up latch.
set shares [dict create]
set left $scan_chain_count
dict for {domain members} $flops {
  dict set shares $domain 1
  incr left -1
}
if {$left < 0} {
  error "scan_stitch: [dict size $flops] domains need more than $scan_chain_count chains"
}
while {$left > 0} {
  set best ""
  set longest 0
  dict for {domain members} $flops {
    set length [expr {double([llength $members]) / [dict get $shares $domain]}]
    if {$length > $longest} {
      set best $domain
      set longest $length
    }
  }
  dict incr shares $best
  incr left -1
}

# Order each domain along a serpentine of column bands, and cut it into chains
# The bands run south to north, so each chain covers a strip of the die, and the pass-through
# columns at the west and east edges are joined once, not once in every row band.
proc serpentine {a b} {
  set band_a [expr {int([lindex $a 1] / $::band_width)}]
  set band_b [expr {int([lindex $b 1] / $::band_width)}]
  if {$band_a != $band_b} {
    return [expr {$band_a - $band_b}]
  }
  set order [expr {[lindex $a 2] < [lindex $b 2] ? -1 : [lindex $a 2] > [lindex $b 2] ? 1 : 0}]
  return [expr {$band_a % 2 ? -$order : $order}]
}
set chains {}
dict for {domain members} $flops {
  set ordered [lsort -command serpentine $members]
  set count [dict get $shares $domain]
  set size [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set from [expr {$part * $size / $count}]
    set to [expr {($part + 1) * $size / $count - 1}]
    lappend chains [list $domain [lrange $ordered $from $to]]
  }
}

# Keep chain ends off the first stage of a synchronizer
set moved 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $chains $index] domain members
  if {![lindex $members end 3]} {
    continue
  }
  for {set position [expr {[llength $members] - 2}]} {$position >= 0} {incr position -1} {
    if {![lindex $members $position 3]} {
      break
    }
  }
  if {$position < 0} {
    error "scan_stitch: a $domain chain holds only first synchronizer stages"
  }
  set last [lindex $members end]
  set members [lreplace $members end end [lindex $members $position]]
  set members [lreplace $members $position $position $last]
  lset chains $index [list $domain $members]
  incr moved
}
puts "scan_stitch: $moved chain ends moved off synchronizer first stages"

# Put each chain's spare flops at its end, in their order, as the chain order after the tree does
# A spare gate's functional enable is tied low, so in the functional modes its flops take no clock edge,
# and a register whose scan input followed a spare flop would be an endpoint without a launching clock.
# The placed design's checks see the chains as stitched here.
set spare_moved 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $chains $index] domain members
  set plain {}
  set spares {}
  foreach member $members {
    if {[string match spare_g* [[lindex $member 0] getName]]} {
      lappend spares $member
    } else {
      lappend plain $member
    }
  }
  if {[llength $spares] == 0} {
    continue
  }
  if {[llength $plain] == 0} {
    error "scan_stitch: a $domain chain holds only spare flops"
  }
  lset chains $index [list $domain [concat $plain $spares]]
  incr spare_moved [llength $spares]
}
puts "scan_stitch: $spare_moved spare flops put at the ends of their chains"

# Find a pin's net, making one if the pin is open
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "scan_[plain_name [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $::block [string map {/ _ \[ _ \] _} $name]]
    $iterm connect $net
  }
  return $net
}
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Find the AND gate of each scan output
proc scan_gate_input {index} {
  set net [port_net "$::scan_out_port\[$index\]"]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      if {![string match $::scan_gate_pattern [plain_name [$gate getName]]]} {
        error "scan_stitch: $::scan_out_port\[$index\] is driven by [plain_name [$gate getName]], not a scan gate"
      }
      return [$gate findITerm A]
    }
  }
  error "scan_stitch: $::scan_out_port\[$index\] has no scan gate"
}

# Stitch each chain from scan_in to the scan gate
keep_spares 0
set report [open $build_dir/$stage/chains.txt w]
puts $report "chain\tdomain\tlength\tfirst\tlast"
set index 0
foreach chain $chains {
  lassign $chain domain members
  set previous [port_net "$scan_in_port\[$index\]"]
  foreach member $members {
    set inst [lindex $member 0]
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [pin_net [$inst findITerm QN]]
  }
  set tail [scan_gate_input $index]
  set old [$tail getNet]
  $tail disconnect
  $tail connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set first [plain_name [[lindex $members 0 0] getName]]
  set last [plain_name [[lindex $members end 0] getName]]
  puts $report "$index\t$domain\t[llength $members]\t$first\t$last"
  puts [format "scan_stitch: chain %2d %-9s %6d flops" $index $domain [llength $members]]
  incr index
}
close $report
puts "scan_stitch: [keep_spares 1] spare cells kept"

# Save the stitched netlist
write_db $build_dir/$stage/$design.odb
write_def $build_dir/$stage/$design.def
write_verilog $build_dir/$stage/$design.v
puts "scan_stitch: checkpoint in $build_dir/$stage"
report_stage $stage 1

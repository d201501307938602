# Walpolar-DFE scan chain order by clock leaf

source flow/scan_trace.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Locate an instance or a port in microns
proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_point [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  error "chain order: net [$net getName] has no driver"
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Follow a scan net through buffers to the next SI pin or the scan gate
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_master [[$inst getMaster] getName]]} {
        lappend found $iterm
      } elseif {$pin eq "A" && [string match $::scan_gate_pattern [plain_name [$inst getName]]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Find the port that a scan gate drives, through its port buffer if it has one
proc gate_port {gate} {
  set net [[$gate findITerm Y] getNet]
  for {set hops 0} {$hops < 3 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [plain_name [$bterm getName]]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Trace every chain from its scan input to its scan gate
proc trace_chains {} {
  set chains {}
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    set bterm [$::block findBTerm "$::scan_in_port\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "chain order: $::scan_in_port\[$index\] drives nothing"
    }
    set flops {}
    set gate ""
    set seen [dict create]
    set loads [scan_loads [$bterm getNet]]
    while {1} {
      if {[llength $loads] != 1} {
        set after [expr {[llength $flops] ? [plain_name [[lindex $flops end] getName]] : "its input"}]
        error "chain order: chain $index has [llength $loads] scan loads after $after"
      }
      set inst [[lindex $loads 0] getInst]
      if {[[[lindex $loads 0] getMTerm] getName] eq "A"} {
        set gate [lindex $loads 0]
        break
      }
      if {[dict exists $seen [$inst getName]]} {
        error "chain order: chain $index loops at [plain_name [$inst getName]]"
      }
      dict set seen [$inst getName] 1
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "chain order: [plain_name [$inst getName]] in chain $index has an open QN"
      }
      set loads [scan_loads $net]
    }
    set port [gate_port [$gate getInst]]
    if {$port ne "$::scan_out_port\[$index\]"} {
      error "chain order: chain $index ends at the scan gate of {$port}"
    }
    lappend chains [dict create flops $flops gate $gate head [[lindex $flops 0] findITerm SI]]
  }
  return $chains
}

# Name the leaf of a flop by the net on its clock pin
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Give the domain of a leaf, traced once
set leaf_domains [dict create]
proc leaf_domain {inst} {
  set leaf [leaf_of $inst]
  if {![dict exists $::leaf_domains $leaf]} {
    dict set ::leaf_domains $leaf [scan_domain $inst]
  }
  return [dict get $::leaf_domains $leaf]
}

# Measure leaf changes and scan wire length of one chain
# Each hop counts as a two-pin wire from the driver of the previous scan net to the next pin.
proc chain_figures {head_point flops gate_point} {
  set changes 0
  set length [distance $head_point [inst_point [lindex $flops 0]]]
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set previous [lindex $flops [expr {$position - 1}]]
    set current [lindex $flops $position]
    if {[leaf_of $previous] ne [leaf_of $current]} {
      incr changes
    }
    set length [expr {$length + [distance [inst_point $previous] [inst_point $current]]}]
  }
  set length [expr {$length + [distance [inst_point [lindex $flops end]] $gate_point]}]
  return [list $changes $length]
}

# Report chains by domain, with a total
proc report_chains {label chains domains heads gates} {
  set totals [dict create]
  set index 0
  foreach chain $chains {
    lassign [chain_figures [lindex $heads $index] $chain [lindex $gates $index]] changes length
    set domain [lindex $domains $index]
    puts [format "chain order: %-6s chain %2d %-9s %4d flops, %4d leaf changes, %8.1f um of scan wire" \
            $label $index $domain [llength $chain] $changes $length]
    dict lappend totals $domain [list [llength $chain] $changes $length]
    incr index
  }
  set all_changes 0
  set all_length 0.0
  dict for {domain rows} $totals {
    set lengths [lsort -integer -unique [lmap row $rows { lindex $row 0 }]]
    set changes [tcl::mathop::+ {*}[lmap row $rows { lindex $row 1 }]]
    set length [tcl::mathop::+ {*}[lmap row $rows { lindex $row 2 }]]
    incr all_changes $changes
    set all_length [expr {$all_length + $length}]
    puts [format "chain order: %-6s %-9s %2d chains of %s flops, %5d leaf changes, %9.1f um" \
            $label $domain [llength $rows] [join $lengths /] $changes $length]
  }
  puts [format "chain order: %-6s all       %5d leaf changes, %9.1f um of scan wire" $label $all_changes $all_length]
  return [list $all_changes $all_length]
}

# Trace the chains as stitched
set traced [trace_chains]
set old_chains {}
set chain_domains {}
set heads {}
set gates {}
set head_nets {}
foreach chain $traced {
  set flops [dict get $chain flops]
  set domains [lsort -unique [lmap flop $flops { leaf_domain $flop }]]
  if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
    error "chain order: chain [llength $old_chains] spans domains {$domains}"
  }
  lappend old_chains $flops
  lappend chain_domains [lindex $domains 0]
  set head_net [[dict get $chain head] getNet]
  lappend head_nets $head_net
  lappend heads [net_driver_point $head_net]
  lappend gates [inst_point [[dict get $chain gate] getInst]]
}
set flop_count [llength [concat {*}$old_chains]]
puts "chain order: $flop_count scan flops on $scan_chain_count chains, [dict size $leaf_domains] clock leaves"
lassign [report_chains before $old_chains $chain_domains $heads $gates] changes_before length_before

# Order points along a short open path: nearest neighbour from a start, then 2-opt
proc short_path {points start} {
  set count [llength $points]
  set left {}
  for {set index 0} {$index < $count} {incr index} {
    lappend left $index
  }
  set current 0
  set best 1e30
  foreach index $left {
    set span [distance $start [lindex $points $index]]
    if {$span < $best} {
      set best $span
      set current $index
    }
  }
  set order [list $current]
  set left [lsearch -all -inline -not -exact $left $current]
  while {[llength $left] > 0} {
    set here [lindex $points $current]
    set best 1e30
    foreach index $left {
      set span [distance $here [lindex $points $index]]
      if {$span < $best} {
        set best $span
        set current $index
      }
    }
    lappend order $current
    set left [lsearch -all -inline -not -exact $left $current]
  }

  # Reverse a stretch wherever that shortens the path, until no reversal helps
  set improved 1
  set rounds 0
  while {$improved && $rounds < 50} {
    set improved 0
    incr rounds
    for {set i 0} {$i < $count - 1} {incr i} {
      set a [expr {$i == 0 ? $start : [lindex $points [lindex $order [expr {$i - 1}]]]}]
      set b [lindex $points [lindex $order $i]]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set c [lindex $points [lindex $order $j]]
        set old_span [distance $a $b]
        set new_span [distance $a $c]
        if {$j < $count - 1} {
          set d [lindex $points [lindex $order [expr {$j + 1}]]]
          set old_span [expr {$old_span + [distance $c $d]}]
          set new_span [expr {$new_span + [distance $b $d]}]
        }
        if {$new_span < $old_span - 1e-6} {
          set order [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i $j]] \
                       [lrange $order [expr {$j + 1}] end]]
          set b [lindex $points [lindex $order $i]]
          set improved 1
        }
      }
    }
  }
  return $order
}

# Order each domain leaf by leaf along a short path, then cut it into the domain's chains
set new_chains [lrepeat $scan_chain_count {}]
foreach domain [lsort -unique $chain_domains] {
  set indices [lsearch -all -exact $chain_domains $domain]
  set members {}
  foreach index $indices {
    set members [concat $members [lindex $old_chains $index]]
  }

  # Group the flops by leaf and find each leaf's centre
  set leaves [dict create]
  foreach flop $members {
    dict lappend leaves [leaf_of $flop] $flop
  }
  set centres {}
  dict for {leaf flops} $leaves {
    set xs [lmap flop $flops { lindex [inst_point $flop] 0 }]
    set ys [lmap flop $flops { lindex [inst_point $flop] 1 }]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set leaf_names [dict keys $leaves]
  set leaf_order [short_path $centres [lindex $heads [lindex $indices 0]]]

  # Walk the flops of each leaf from the one nearest the previous flop
  set sequence {}
  set here [lindex $heads [lindex $indices 0]]
  foreach leaf_index $leaf_order {
    set flops [dict get $leaves [lindex $leaf_names $leaf_index]]
    set points [lmap flop $flops { inst_point $flop }]
    foreach position [short_path $points $here] {
      lappend sequence [lindex $flops $position]
    }
    set here [inst_point [lindex $sequence end]]
  }
  puts "chain order: $domain, [llength $members] flops on [dict size $leaves] leaves, [llength $indices] chains"

  # Cut the sequence into equal parts
  set parts {}
  set count [llength $indices]
  set size [llength $sequence]
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $sequence [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
  }

  # Give each part to the chain whose ports it lies nearest, in the cheaper direction
  set costs {}
  for {set part 0} {$part < $count} {incr part} {
    set first [inst_point [lindex $parts $part 0]]
    set last [inst_point [lindex $parts $part end]]
    foreach index $indices {
      set forward [expr {[distance [lindex $heads $index] $first] + [distance $last [lindex $gates $index]]}]
      set backward [expr {[distance [lindex $heads $index] $last] + [distance $first [lindex $gates $index]]}]
      lappend costs [list [expr {min($forward, $backward)}] $part $index [expr {$backward < $forward}]]
    }
  }
  set used_parts [dict create]
  set used_chains [dict create]
  foreach entry [lsort -real -index 0 $costs] {
    lassign $entry cost part index reverse
    if {[dict exists $used_parts $part] || [dict exists $used_chains $index]} {
      continue
    }
    dict set used_parts $part 1
    dict set used_chains $index 1
    set flops [lindex $parts $part]
    lset new_chains $index [expr {$reverse ? [lreverse $flops] : $flops}]
  }
}

# Keep chain ends off the first stage of a synchronizer
set moved 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set flops [lindex $new_chains $index]
  if {![is_sync_first_stage [lindex $flops end]]} {
    continue
  }
  for {set position [expr {[llength $flops] - 2}]} {$position >= 0} {incr position -1} {
    if {![is_sync_first_stage [lindex $flops $position]]} {
      break
    }
  }
  if {$position < 0} {
    error "chain order: chain $index holds only first synchronizer stages"
  }
  set last [lindex $flops end]
  set flops [lreplace $flops end end [lindex $flops $position]]
  lset new_chains $index [lreplace $flops $position $position $last]
  incr moved
}
puts "chain order: $moved chain ends moved off synchronizer first stages"

# Move each chain's spare flops to its end, just ahead of the scan output gate
# A spare gate's functional enable is tied low, so the timer takes its flops as unclocked, and a register
# whose scan input follows a spare flop would be an unconstrained endpoint. At the end of a chain they feed
# only the scan output gate, which test_mode holds shut in the functional modes.
set moved 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set flops [lindex $new_chains $index]
  set spares [lsearch -all -inline -glob [lmap flop $flops {$flop getName}] spare_g*]
  if {[llength $spares] == 0} {
    continue
  }
  set kept {}
  set tail {}
  foreach flop $flops {
    if {[string match spare_g* [$flop getName]]} {
      lappend tail $flop
    } else {
      lappend kept $flop
    }
  }
  if {[llength $kept] == 0} {
    error "chain order: chain $index holds only spare flops"
  }
  lset new_chains $index [concat $kept $tail]
  incr moved [llength $tail]
}
puts "chain order: $moved spare flops moved to the ends of their chains"

# Spoil the order on request, so that the self-test sees the checks below fail
set spoil [expr {[info exists ::env(CHAIN_ORDER_SPOIL)] ? $::env(CHAIN_ORDER_SPOIL) : ""}]
if {$spoil eq "sync"} {
  foreach flop [concat {*}$new_chains] {
    if {[is_sync_first_stage $flop]} {
      set spoiled $flop
      break
    }
  }
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    set position [lsearch -exact [lindex $new_chains $index] $spoiled]
    if {$position >= 0} {
      set flops [lreplace [lindex $new_chains $index] $position $position]
      lset new_chains $index [linsert $flops end $spoiled]
    }
  }
  puts "chain order: spoiled, chain ends on [plain_name [$spoiled getName]]"
} elseif {$spoil eq "length"} {
  set flops [lindex $new_chains 1]
  lset new_chains 1 [lrange $flops 0 end-2]
  lset new_chains 2 [concat [lrange $flops end-1 end] [lindex $new_chains 2]]
  puts "chain order: spoiled, two flops moved from chain 1 to chain 2"
}

# Restitch every chain in its new order
# A buffer that repair put on an old scan hop is left without loads, so it is removed with its net.
set old_nets [dict create]
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    dict set ::old_nets [$old getName] $old
    $iterm disconnect
  }
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $touch
}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set previous [lindex $head_nets $index]
  foreach flop [lindex $new_chains $index] {
    attach [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
  }
  attach [dict get [lindex $traced $index] gate] $previous
}
set removed 0
set pending [dict values $old_nets]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend pending $input
  }
}
puts "chain order: chains restitched, $removed buffers left without loads removed"

# Check the restitched chains from the netlist
set retraced [trace_chains]
set faults {}
set placed [dict create]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set flops [dict get [lindex $retraced $index] flops]
  if {$flops ne [lindex $new_chains $index]} {
    lappend faults "chain $index does not trace as ordered"
  }
  foreach flop $flops {
    dict incr placed [$flop getName]
    if {[leaf_domain $flop] ne [lindex $chain_domains $index]} {
      lappend faults "chain $index holds [plain_name [$flop getName]] of another domain"
    }
  }
  if {[is_sync_first_stage [lindex $flops end]]} {
    lappend faults "chain $index ends on [plain_name [[lindex $flops end] getName]], a first synchronizer stage"
  }
  set names [lmap flop $flops {$flop getName}]
  set first_spare [lsearch -glob $names spare_g*]
  if {$first_spare >= 0 && [llength [lsearch -all -not -glob [lrange $names $first_spare end] spare_g*]] > 0} {
    lappend faults "chain $index has a register behind a spare flop"
  }
}
foreach domain [lsort -unique $chain_domains] {
  set lengths [lmap index [lsearch -all -exact $chain_domains $domain] { llength [lindex $new_chains $index] }]
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "$domain chains of [join [lsort -integer -unique $lengths] /] flops"
  }
}
if {[dict size $placed] != $flop_count || [llength [lsearch -all -not -exact [dict values $placed] 1]] > 0} {
  lappend faults "[dict size $placed] flops on the chains once, of $flop_count"
}
if {[llength $faults] > 0} {
  error "chain order: [join [lrange $faults 0 5] {; }]"
}
lassign [report_chains after $new_chains $chain_domains $heads $gates] changes_after length_after
puts [format "chain order: leaf changes %d -> %d, scan wire %.1f -> %.1f um" \
        $changes_before $changes_after $length_before $length_after]

# Record the chains as scan_stitch does
set record [open $build_dir/$stage/chains.txt w]
puts $record "chain\tdomain\tlength\tfirst\tlast"
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set flops [lindex $new_chains $index]
  puts $record [join [list $index [lindex $chain_domains $index] [llength $flops] \
                        [plain_name [[lindex $flops 0] getName]] [plain_name [[lindex $flops end] getName]]] \t]
}
close $record
puts "chain order: record in $build_dir/$stage/chains.txt"

# Walpolar-DFE scan clock branches

set branch_dir $build_dir/$stage/scan_branches
file mkdir $branch_dir
set block [ord::get_db_block]
set branch_driver [[ord::get_db] findMaster $scan_branch_driver_cell]
set branch_pad [[ord::get_db] findMaster $scan_branch_pad_cell]
set gate_inst [sta::sta_to_db_inst [get_cells $scan_gate]]
set scan_net [[$gate_inst findITerm Y] getNet]
set gate_box [$gate_inst getBBox]

# Time the branches in shift at SS and FF in a session of its own, so that this one keeps its single mode
proc measure_branches {name} {
  global branch_dir
  detailed_placement
  write_db $branch_dir/$name.odb
  set ::env(BRANCH_LAYOUT) $branch_dir/$name.odb
  set ::env(BRANCH_RESULT) $branch_dir/$name.txt
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit flow/scan_branch_measure.tcl \
    >& $branch_dir/$name.log
  set file [open $branch_dir/$name.txt]
  set result [read $file]
  close $file
  return $result
}

# Measure the branches as placed
set base [measure_branches placed]
puts "scan branches: as placed, mux outputs at FF [dict get $base shift_ff]"

# Hold or free a mux for rewiring
proc set_mux_touch {pin value} {
  [[sta::sta_to_db_pin [get_pins $pin]] getInst] setDoNotTouch $value
}

# Give each mux a driver of its own beside the scan gate
$scan_net setDoNotTouch 0
set branch_nets [dict create]
set branch_pads [dict create]
foreach {tree pin} $scan_branch_pins {
  set mux_pin [sta::sta_to_db_pin [get_pins $pin]]
  set_mux_touch $pin 0
  $mux_pin disconnect
  set driver [odb::dbInst_create $block $branch_driver clkbuf_scan_${tree}]
  set net [odb::dbNet_create $block clknet_scan_${tree}]
  $net setSigType CLOCK
  [$driver findITerm A] connect $scan_net
  [$driver findITerm Y] connect $net
  $mux_pin connect $net
  $driver setLocation [$gate_box xMin] [$gate_box yMin]
  $driver setPlacementStatus PLACED
  $driver setDoNotTouch 1
  $net setDoNotTouch 1
  set_mux_touch $pin 1
  dict set branch_nets $tree $net
  dict set branch_pads $tree {}
}
$scan_net setDoNotTouch 1

# Put a chain of pad buffers beside a mux, in place of the one it has
proc set_pads {tree pin count} {
  global block branch_pad branch_nets branch_pads
  set mux_pin [sta::sta_to_db_pin [get_pins $pin]]
  set box [[$mux_pin getInst] getBBox]
  set_mux_touch $pin 0
  [$mux_pin getNet] setDoNotTouch 0
  [dict get $branch_nets $tree] setDoNotTouch 0
  $mux_pin disconnect
  foreach pad [dict get $branch_pads $tree] {
    $pad setDoNotTouch 0
    [[$pad findITerm Y] getNet] setDoNotTouch 0
  }
  foreach pad [dict get $branch_pads $tree] {
    set net [[$pad findITerm Y] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
  }
  set pads {}
  set net [dict get $branch_nets $tree]
  for {set index 1} {$index <= $count} {incr index} {
    set pad [odb::dbInst_create $block $branch_pad clkbuf_scan_${tree}_pad$index]
    set next [odb::dbNet_create $block clknet_scan_${tree}_pad$index]
    $next setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $next
    $pad setLocation [$box xMin] [$box yMin]
    $pad setPlacementStatus PLACED
    lappend pads $pad
    set net $next
  }
  $mux_pin connect $net
  set_mux_touch $pin 1
  [dict get $branch_nets $tree] setDoNotTouch 1
  foreach pad $pads {
    $pad setDoNotTouch 1
    [[$pad findITerm Y] getNet] setDoNotTouch 1
  }
  dict set branch_pads $tree $pads
}

# Measure the branches unpadded
set bare [measure_branches bare]

# Aim hclk and rf at their arrival after the core mux, and dfab at its registers against the inputs' launch
# The core branch takes pads only where another branch cannot come early enough.
set core_aim [dict get $bare shift_ff core]
foreach tree {hclk rf} {
  set core_aim [expr {max($core_aim, [dict get $bare shift_ff $tree] - [set scan_branch_aim_$tree])}]
}
set aims [dict create core $core_aim hclk [expr {$core_aim + $scan_branch_aim_hclk}] \
            rf [expr {$core_aim + $scan_branch_aim_rf}]]
proc passthru_offset {result} {
  return [expr {[dict get $result shift_ff passthru] - [dict get $result shift_ff reference]}]
}
dict set aims dfab [expr {[dict get $bare shift_ff dfab] + $scan_branch_aim_dfab - [passthru_offset $bare]}]
puts [format "scan branches: unpadded at FF %s, aims at the mux outputs %s" [dict get $bare shift_ff] $aims]

# Pad each branch, then correct the count by the delay that a pad was seen to add
# The reference register moves with the other branches, so the dfab aim follows it each round.
set pad_delay [dict create core 20.0 hclk 20.0 rf 20.0 dfab 20.0]
proc pad_count {tree} {
  global aims bare pad_delay
  return [expr {max(0, round(([dict get $aims $tree] - [dict get $bare shift_ff $tree]) / [dict get $pad_delay $tree]))}]
}
set counts [dict create]
foreach {tree pin} $scan_branch_pins {
  dict set counts $tree [pad_count $tree]
}
set built $bare
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach {tree pin} $scan_branch_pins {
    if {[llength [dict get $branch_pads $tree]] != [dict get $counts $tree]} {
      set_pads $tree $pin [dict get $counts $tree]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  set built [measure_branches padded$round]
  dict set aims dfab [expr {[dict get $built shift_ff dfab] + $scan_branch_aim_dfab - [passthru_offset $built]}]
  foreach {tree pin} $scan_branch_pins {
    set count [dict get $counts $tree]
    if {$count > 0} {
      dict set pad_delay $tree [expr {([dict get $built shift_ff $tree] - [dict get $bare shift_ff $tree]) / $count}]
    }
    dict set counts $tree [pad_count $tree]
  }
  puts [format "scan branches: round %d, pads %s, mux outputs at FF %s, pass-through against the reference %+.1f ps" \
          $round $counts [dict get $built shift_ff] [passthru_offset $built]]
}

# Trim each branch with other clock buffers on its driver and its pads
# Each master is timed once on the driver and once on the last pad, and the choice that leaves the least
# error is taken as if every pad that takes a master added the same step. The drivers share the scan
# gate's load, and the reference register can change with the mean arrival, so the trim is repeated
# until every branch is within 2 ps.
proc branch_errors {result} {
  global scan_branch_aim_hclk scan_branch_aim_rf scan_branch_aim_dfab
  return [dict create \
    hclk [expr {[dict get $result shift_ff hclk] - [dict get $result shift_ff core] - $scan_branch_aim_hclk}] \
    rf   [expr {[dict get $result shift_ff rf] - [dict get $result shift_ff core] - $scan_branch_aim_rf}] \
    dfab [expr {[passthru_offset $result] - $scan_branch_aim_dfab}]]
}
set trim_masters [lsearch -all -inline -glob $clock_cells BUF*]
for {set round 1} {$round <= 4} {incr round} {
  set ::env(BRANCH_TRIAL) $trim_masters
  set worst 0.0
  dict for {tree error} [branch_errors $built] {
    set worst [expr {max($worst, abs($error))}]
  }
  if {$worst <= 2.0} {
    break
  }
  set trial [dict get [measure_branches trial$round] trial]
  unset ::env(BRANCH_TRIAL)
  set swapped 0
  dict for {tree error} [branch_errors $built] {
    set now [dict get $built shift_ff $tree]
    set driver [$block findInst clkbuf_scan_$tree]
    set pads [dict get $branch_pads $tree]
    set choice [list [[$driver getMaster] getName] 0 "" $error]
    dict for {driver_master driver_time} [dict get $trial $tree driver] {
      set base_error [expr {$error + $driver_time - $now}]
      if {abs($base_error) < abs([lindex $choice 3]) - 0.2} {
        set choice [list $driver_master 0 "" $base_error]
      }
      if {![dict exists $trial $tree pad]} {
        continue
      }
      dict for {pad_master pad_time} [dict get $trial $tree pad] {
        for {set count 1} {$count <= [llength $pads]} {incr count} {
          set expected [expr {$base_error + $count * ($pad_time - $now)}]
          if {abs($expected) < abs([lindex $choice 3]) - 0.2} {
            set choice [list $driver_master $count $pad_master $expected]
          }
        }
      }
    }
    lassign $choice driver_master count pad_master expected
    set changes [list $driver $driver_master]
    if {$count > 0} {
      foreach pad [lrange $pads end-[expr {$count - 1}] end] {
        lappend changes $pad $pad_master
      }
    }
    foreach {inst master} $changes {
      if {[[$inst getMaster] getName] ne $master} {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch 1
        incr swapped
      }
    }
    puts [format "scan branches: trim %d, %s error %+.1f ps, driver %s, %d pads to %s, %+.1f ps expected" \
            $round $tree $error $driver_master $count $pad_master $expected]
  }
  if {$swapped == 0} {
    break
  }
  set built [measure_branches trimmed$round]
}

# Report each branch at FF, where it was matched, with SS beside
set lines {}
lappend lines [format "%-6s %-26s %5s %-10s %9s %9s %9s %9s" branch aim pads driver placed_ff built_ff placed_ss built_ss]
set aim_text [dict create core "reference" \
                hclk [format "%+d ps after core" $scan_branch_aim_hclk] rf [format "%+d ps after core" $scan_branch_aim_rf] \
                dfab [format "%+d ps on the reference" $scan_branch_aim_dfab]]
foreach {tree pin} $scan_branch_pins {
  lappend lines [format "%-6s %-26s %5d %-10s %9.1f %9.1f %9.1f %9.1f" $tree [dict get $aim_text $tree] \
                   [llength [dict get $branch_pads $tree]] \
                   [regsub {_ASAP7_75t_SL} [[[$block findInst clkbuf_scan_$tree] getMaster] getName] ""] \
                   [dict get $base shift_ff $tree] [dict get $built shift_ff $tree] \
                   [dict get $base shift_ss $tree] [dict get $built shift_ss $tree]]
}
lappend lines "mux outputs in ps from scan_clk; pads: [join [lmap {tree pin} $scan_branch_pins {
  join [lmap pad [dict get $branch_pads $tree] { regsub {_ASAP7_75t_SL} [[$pad getMaster] getName] "" }] +
}] {, }]"
dict for {tree error} [branch_errors $built] {
  lappend lines [format "%-6s error at FF %+.1f ps" $tree $error]
}
foreach {label result} [list placed $base built $built] {
  lappend lines [format "%-6s hclk %+.1f ps and rf %+.1f ps after the core mux at FF, %+.1f and %+.1f ps at SS" $label \
                   [expr {[dict get $result shift_ff hclk] - [dict get $result shift_ff core]}] \
                   [expr {[dict get $result shift_ff rf] - [dict get $result shift_ff core]}] \
                   [expr {[dict get $result shift_ss hclk] - [dict get $result shift_ss core]}] \
                   [expr {[dict get $result shift_ss rf] - [dict get $result shift_ss core]}]]
  lappend lines [format "%-6s pass-through registers against the inputs' launch: %+.1f ps at FF, %+.1f ps at SS" $label \
                   [passthru_offset $result] \
                   [expr {[dict get $result shift_ss passthru] - [dict get $result shift_ss reference]}]]
}
set file [open $branch_dir/branches.txt w]
foreach line $lines {
  puts "  $line"
  puts $file $line
}
close $file

# Legalize the new cells
detailed_placement

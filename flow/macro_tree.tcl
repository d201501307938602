# Walpolar-DFE macro clock tree

set macro_tree_net macro_clk_root
set macro_tree_gates {}

# Find the clock gate ahead of each macro clock pin
set block [ord::get_db_block]
set macro_clock_pin_names {fakeregfile_128x64 {rclk wclk} fakeram_256x64 {clk} fakeram7_256x32 {clk}}
foreach name [concat $capture_macros $bank_macros(0) $bank_macros(1) $twiddle_macros] {
  set macro [$block findInst $name]
  foreach pin_name [dict get $macro_clock_pin_names [[$macro getMaster] getName]] {
    set gate ""
    foreach iterm [[[$macro findITerm $pin_name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "macro tree: $name/$pin_name is not driven by a clock gate"
    }
    lappend macro_tree_gates $gate
  }
}
if {[llength $macro_tree_gates] != 38} {
  error "macro tree: [llength $macro_tree_gates] macro clock gates, expected 38"
}

# Move the gates onto a net of their own, out of reach of the register tree
# The net has no driver until the register tree is built, so the tree builder neither balances the gates
# with the registers nor buffers them.
if {$macro_clock_offset > 0} {
  set net [odb::dbNet_create $block $macro_tree_net]
  $net setSigType CLOCK
  foreach gate $macro_tree_gates {
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  puts "macro tree: 38 macro clock gates taken off the register tree, aim $macro_clock_offset ps ahead at SS"
} else {
  puts "macro tree: offset 0, the macro clock gates stay on the register tree"
}

# Take the mean, earliest and latest late arrival at SS over a list of pins
proc macro_tree_stats {pins} {
  set total 0.0
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "macro tree: no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $time}]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  return [list [expr {$total / [llength $pins]}] $low $high]
}
proc macro_tree_mean {pins} {
  return [lindex [macro_tree_stats $pins] 0]
}

# Hang a buffer between a driver's net and a load pin, beside the driver
proc macro_tree_buffer {name master from_net load_pins x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $net
  foreach load_pin $load_pins {
    $load_pin disconnect
    $load_pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Balance the macro clock pins among themselves
# The trunk balances the quarters only roughly, since the OR3 is not at the centre of each quarter's gates,
# and each gate's buffer drives a different wire to its macro. Every gate that is early on the latest macro
# pin at SS is padded by clock buffers in front of its clock pin, beside it. Each round measures every pin
# again, since each pad loads the net above.
proc macro_tree_branch_times {macros} {
  estimate_parasitics -placement
  return [lmap pin $macros {get_property $pin arrival_max_rise}]
}
proc macro_tree_balance {macros} {
  global macro_tree_gates macro_branch_tolerance clock_cells
  set block [ord::get_db_block]
  set times [macro_tree_branch_times $macros]
  set sorted [lsort -real $times]
  set target [lindex $sorted end]
  puts [format "macro tree: macro pins at %.1f to %.1f ps before balancing, aim %.1f ps" \
          [lindex $sorted 0] [lindex $sorted end] $target]

  # Pad each early gate, a clock buffer a round, the one whose delay comes nearest the gap
  # Each clock buffer's delay in front of one gate is measured once, on the earliest gate, and every round
  # then takes the buffer whose delay comes nearest each gate's gap, with one estimate a round.
  set pad_cells [lsearch -all -inline -glob $clock_cells BUF*]
  set earliest [lsearch -real -exact $times [tcl::mathfunc::min {*}$times]]
  set gate [lindex $macro_tree_gates $earliest]
  set pin [lindex $macros $earliest]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$gate getLocation] x y
  set delays {}
  foreach cell $pad_cells {
    set buffer [macro_tree_buffer clkbuf_macro_branch_trial $cell $net [list $clock_pin] $x $y]
    estimate_parasitics -placement
    dict set delays $cell [expr {[get_property $pin arrival_max_rise] - [lindex $times $earliest]}]
    set inner [[$buffer findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
  }
  puts "macro tree: branch pad delays [dict map {cell delay} $delays {format %.1f $delay}]"
  set count 0
  for {set round 0} {$round < 8} {incr round} {
    set padded 0
    foreach gate $macro_tree_gates time $times {
      set gap [expr {$target - $time}]
      set best ""
      set best_error $gap
      dict for {cell delay} $delays {
        if {abs($gap - $delay) < $best_error} {
          set best $cell
          set best_error [expr {abs($gap - $delay)}]
        }
      }
      if {$gap <= $macro_branch_tolerance || $best eq ""} {
        continue
      }
      set clock_pin [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      macro_tree_buffer clkbuf_macro_branch$count $best [$clock_pin getNet] [list $clock_pin] $x $y
      incr count
      incr padded
    }
    set times [macro_tree_branch_times $macros]
    if {$padded == 0} {
      break
    }
  }
  set sorted [lsort -real $times]
  puts [format "macro tree: %d branch pads, macro pins at %.1f to %.1f ps after balancing" \
          $count [lindex $sorted 0] [lindex $sorted end]]
}

# Build the macro tree, hang it at the core_clk root and pad it to the offset
proc macro_tree_build {} {
  global macro_clock_offset macro_tree_net macro_tree_gates macro_tree_max_skew clock_mux clock_cells clock_root_cell
  global macro_masters
  if {$macro_clock_offset <= 0} {
    return
  }
  set block [ord::get_db_block]
  set mux [$block findInst $clock_mux]
  set root_net [[$mux findITerm Y] getNet]
  lassign [$mux getLocation] x y

  # Drive the gates from a trunk of two levels: a root buffer beside the OR3, and a buffer at the centre of
  # the gates in each quarter of the die around the OR3
  # The tree builder's own macro tree had three levels over the 38 gates, with leaves up to 40 um from their
  # gates, and put the macro pins 33 ps apart on the routed release 1.4 layout and 50 ps apart at the tree
  # stage; the macros that it clocked late took most of the 501 macro input hold cells there. The gates of a
  # quarter lie along one or two rows of macros, so one strong buffer reaches them all.
  set net [$block findNet $macro_tree_net]
  set root_master [[ord::get_db] findMaster $clock_root_cell]
  set root [odb::dbInst_create $block $root_master clkbuf_macro_root]
  [$root findITerm A] connect $root_net
  [$root findITerm Y] connect $net
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set quarters [dict create]
  foreach gate $macro_tree_gates {
    set box [$gate getBBox]
    set gx [expr {([$box xMin] + [$box xMax]) / 2}]
    set gy [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend quarters [expr {($gx >= $x) + 2 * ($gy >= $y)}] [list $gate $gx $gy]
  }
  dict for {quarter members} $quarters {
    set sx 0
    set sy 0
    foreach member $members {
      lassign $member gate gx gy
      incr sx $gx
      incr sy $gy
    }
    set buffer [odb::dbInst_create $block $root_master clkbuf_macro_quarter$quarter]
    set quarter_net [odb::dbNet_create $block macro_clk_quarter$quarter]
    $quarter_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $quarter_net
    foreach member $members {
      set pin [[lindex $member 0] findITerm CLK]
      $pin disconnect
      $pin connect $quarter_net
    }
    $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
    $buffer setPlacementStatus PLACED
    puts "macro tree: [llength $members] gates on clkbuf_macro_quarter$quarter"
  }

  # Put a buffer behind each gate
  # Nets behind a gate get no tree unless listed, and an ICGx2 alone drives a macro clock pin at over 200 ps
  # of slew.
  set nets {}
  foreach gate $macro_tree_gates {
    lappend nets [[[$gate findITerm GCLK] getNet] getName]
  }
  set before [llength [$block getInsts]]
  clock_tree_synthesis -clk_nets $nets -buf_list $clock_cells -root_buf $clock_root_cell -max_skew $macro_tree_max_skew
  puts "macro tree: [expr {[llength [$block getInsts]] - $before}] buffers behind the gates"
  puts "macro tree: [$root getName] hangs at the core_clk root"

  # Collect the register clock pins and the macro clock pins of core_clk
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set registers {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set master [get_property [get_property $pin instance] ref_name]
    if {![string match ICG* $master] && $master ni $macro_masters && ![string match spare_g* [get_full_name [get_property $pin instance]]]} {
      lappend registers $pin
    }
  }
  # Take the macros' own clock pins, behind the buffer that the tree builder puts after each gate
  set macros {}
  foreach name [concat $::capture_macros $::bank_macros(0) $::bank_macros(1) $::twiddle_macros] {
    set master [[[$block findInst $name] getMaster] getName]
    foreach pin_name [dict get $::macro_clock_pin_names $master] {
      lappend macros [get_pins $name/$pin_name]
    }
  }
  macro_tree_balance $macros
  set register_mean [macro_tree_mean $registers]
  set target [expr {$register_mean - $macro_clock_offset}]
  set macro_mean [macro_tree_mean $macros]
  puts [format "macro tree: registers at %.1f ps, macros at %.1f ps before padding, aim %.1f ps" \
          $register_mean $macro_mean $target]

  # Pad the roots with clock buffers, a step at a time, until the macros lead by the offset
  # Padding only delays: a pad at the macro tree's root shortens the lead, one at the register tree's roots
  # lengthens it. Each buffer goes between the OR3 and the padded tree, so each chain stays in order from the
  # root. A step is one pad at either root, or one at each, since a single clock buffer steps the lead by 15
  # to 27 ps and a pair by their difference. Each step takes the pads that bring the lead nearest the offset,
  # and none that spread all sinks beyond the skew limit less a margin for the routed tree: one size of pad
  # stepped 24 ps, and a second pad put the macros 58 ps ahead and the raw spread at 92 ps on the routed
  # spare layout.
  set pad_cells [lsearch -all -inline -glob $clock_cells BUF*]
  set spread_limit [expr {[dict get $::clock_limits skew] - $::macro_tree_spread_margin}]
  set used {}
  # The tree builder may hang more than one top buffer of the register tree on the OR3, so every one moves.
  set register_roots {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
      lappend register_roots $iterm
    }
  }
  if {[llength $register_roots] == 0} {
    error "macro tree: no register tree root at the OR3 output"
  }
  puts "macro tree: [llength $register_roots] register tree roots at the OR3 output"
  set loads [dict create register $register_roots macro [list [$root findITerm A]]]
  set candidates {}
  foreach cell $pad_cells {
    lappend candidates [list register $cell] [list macro $cell]
    foreach other $pad_cells {
      lappend candidates [list register $cell macro $other]
    }
  }
  set lead [expr {$register_mean - $macro_mean}]
  for {set step 0} {$step < 12} {incr step} {
    # Stop once the lead is within tolerance, since every later pair of pads adds its delay to every sink
    # for a fraction of a picosecond of lead: eight such pairs put 100 ps on the insertion of the release
    # 1.5 layout
    if {abs($lead - $macro_clock_offset) <= $::macro_lead_tolerance} {
      break
    }
    set best ""
    set best_lead $lead
    foreach candidate $candidates {
      set added {}
      foreach {tree cell} $candidate {
        lappend added [list $tree [macro_tree_buffer clkbuf_${tree}_pad_trial $cell $root_net [dict get $loads $tree] $x $y]]
      }
      estimate_parasitics -placement
      lassign [macro_tree_stats $registers] register_mean register_low register_high
      lassign [macro_tree_stats $macros] padded macro_low macro_high
      set new_lead [expr {$register_mean - $padded}]
      set spread [expr {max($register_high, $macro_high) - min($register_low, $macro_low)}]
      puts [format "macro tree: step %d, %s, lead %.1f ps, spread of all sinks %.1f ps" $step $candidate $new_lead $spread]
      if {$spread <= $spread_limit && abs($new_lead - $macro_clock_offset) < abs($best_lead - $macro_clock_offset)} {
        set best $candidate
        set best_lead $new_lead
      }
      foreach entry [lreverse $added] {
        lassign $entry tree buffer
        set input [[$buffer findITerm Y] getNet]
        foreach load [dict get $loads $tree] {
          $load disconnect
          $load connect $root_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $input
      }
    }
    # Take a step only if it brings the lead at least the tolerance nearer the offset
    # Every pad delays all sinks of its tree by 15 to 27 ps. On one placement, two pairs after the first pad
    # moved the lead by 0.9 and 1.2 ps and put the longest tree at 249 ps, over its limit of 230 ps
    # (runs/release_1_7.rst).
    if {$best eq "" || abs($lead - $macro_clock_offset) - abs($best_lead - $macro_clock_offset) < $::macro_lead_tolerance} {
      break
    }
    foreach {tree cell} $best {
      set buffer [macro_tree_buffer clkbuf_${tree}_pad[llength $used] $cell $root_net [dict get $loads $tree] $x $y]
      dict set loads $tree [list [$buffer findITerm A]]
      lappend used "$cell at the $tree root"
    }
    set lead $best_lead
  }
  estimate_parasitics -placement
  set register_mean [macro_tree_mean $registers]
  set macro_mean [macro_tree_mean $macros]
  puts [format "macro tree: %d pad buffers (%s), macros at %.1f ps, %.1f ps ahead of the registers at SS" \
          [llength $used] [join $used {, }] $macro_mean [expr {$register_mean - $macro_mean}]]
}

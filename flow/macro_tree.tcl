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

  # Drive the gates' net from a root buffer beside the OR3
  set net [$block findNet $macro_tree_net]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_cell] clkbuf_macro_root]
  [$root findITerm A] connect $root_net
  [$root findITerm Y] connect $net
  $root setLocation $x $y
  $root setPlacementStatus PLACED

  # Build a tree on the gates' net and a buffer behind each gate
  # Nets behind a gate get no tree unless listed, and an ICGx2 alone drives a macro clock pin at over 200 ps
  # of slew.
  set nets [list $macro_tree_net]
  foreach gate $macro_tree_gates {
    lappend nets [[[$gate findITerm GCLK] getNet] getName]
  }
  set before [llength [$block getInsts]]
  clock_tree_synthesis -clk_nets $nets -buf_list $clock_cells -root_buf $clock_root_cell -max_skew $macro_tree_max_skew
  puts "macro tree: built with [expr {[llength [$block getInsts]] - $before}] cells below clkbuf_macro_root"

  # Take the placeholder root out, since the tree builder puts a root buffer of its own below it
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "macro tree: [llength $loads] loads below clkbuf_macro_root, expected the tree's own root buffer"
  }
  set load [lindex $loads 0]
  $load disconnect
  $load connect $root_net
  odb::dbInst_destroy $root
  odb::dbNet_destroy $net
  set root [$load getInst]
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
  set register_mean [macro_tree_mean $registers]
  set target [expr {$register_mean - $macro_clock_offset}]
  set macro_mean [macro_tree_mean $macros]
  puts [format "macro tree: registers at %.1f ps, macros at %.1f ps before padding, aim %.1f ps" \
          $register_mean $macro_mean $target]

  # Pad the later tree's root with clock buffers, one at a time, until the macros lead by the offset
  # Padding only delays, so a macro tree that leads by more than the offset is padded at its own root, and
  # one that leads by less delays the register tree's root instead. Each buffer goes between the OR3 and
  # the padded tree, so the chain stays in order from the root. Each step takes the clock buffer that
  # brings the lead nearest the offset, and none that spreads all sinks beyond the skew limit less a
  # margin for the routed tree: one size of pad stepped 24 ps, and a second pad put the macros 58 ps
  # ahead and the raw spread at 92 ps on the routed spare layout.
  set pad_cells [lsearch -all -inline -glob $clock_cells BUF*]
  set spread_limit [expr {[dict get $::clock_limits skew] - $::macro_tree_spread_margin}]
  set count 0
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
  set lead [expr {$register_mean - $macro_mean}]
  set padded_tree [expr {$lead > $macro_clock_offset ? "macro" : "register"}]
  set loads [expr {$padded_tree eq "macro" ? [list [$root findITerm A]] : $register_roots}]
  while {$count < 24} {
    set best ""
    set best_lead $lead
    foreach cell $pad_cells {
      set buffer [macro_tree_buffer clkbuf_${padded_tree}_pad$count $cell $root_net $loads $x $y]
      estimate_parasitics -placement
      lassign [macro_tree_stats $registers] register_mean register_low register_high
      lassign [macro_tree_stats $macros] padded macro_low macro_high
      set new_lead [expr {$register_mean - $padded}]
      set spread [expr {max($register_high, $macro_high) - min($register_low, $macro_low)}]
      puts [format "macro tree: pad %d of %s, lead %.1f ps, spread of all sinks %.1f ps" $count $cell $new_lead $spread]
      if {$spread <= $spread_limit && abs($new_lead - $macro_clock_offset) < abs($best_lead - $macro_clock_offset)} {
        set best $cell
        set best_lead $new_lead
      }
      set input [[$buffer findITerm Y] getNet]
      foreach load $loads {
        $load disconnect
        $load connect $root_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $input
    }
    if {$best eq ""} {
      estimate_parasitics -placement
      break
    }
    set buffer [macro_tree_buffer clkbuf_${padded_tree}_pad$count $best $root_net $loads $x $y]
    set loads [list [$buffer findITerm A]]
    set lead $best_lead
    lappend used $best
    incr count
  }
  estimate_parasitics -placement
  set register_mean [macro_tree_mean $registers]
  set macro_mean [macro_tree_mean $macros]
  puts [format "macro tree: %d pad buffers (%s) at the %s tree's root, macros at %.1f ps, %.1f ps ahead of the registers at SS" \
          $count [join $used {, }] $padded_tree $macro_mean [expr {$register_mean - $macro_mean}]]
}

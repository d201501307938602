# Walpolar-DFE metal revision check

source flow/settings.tcl
set layout_dir [expr {[info exists ::env(REVISION_LAYOUT_DIR)] ? $::env(REVISION_LAYOUT_DIR) : "$build_dir/final"}]
set package_file [expr {[info exists ::env(REVISION_PACKAGE)] ? $::env(REVISION_PACKAGE) : "rtl/dfe_pkg.sv"}]
# The pairs are placed side by side only from the final layout on, so earlier stages only report them.
set pairs_placed [expr {[info exists ::env(REVISION_PAIRS_PLACED)] && $::env(REVISION_PAIRS_PLACED) eq "1"}]

set failures 0
proc judge {item passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}
proc stop {message} {
  puts "FAIL revision check: $message"
  exit 1
}

# Read the value that the RTL gives
if {![file readable $package_file]} {
  stop "$package_file is missing"
}
set channel [open $package_file]
set text [read $channel]
close $channel
if {![regexp {localparam\s+logic\s*\[\s*(\d+)\s*:\s*0\s*\]\s*METAL_REVISION\s*=\s*(\d*)'([hdbHDB])([0-9a-fA-F_]+)\s*;} \
        $text -> msb size base digits]} {
  stop "no METAL_REVISION value could be read from $package_file"
}
set width [expr {$msb + 1}]
set digits [string map {_ {}} $digits]
switch -- [string tolower $base] {
  h {set parsed [scan $digits %x expected]}
  d {set parsed [expr {[string is digit $digits] ? [scan $digits %d expected] : 0}]}
  b {set parsed [expr {[regexp {^[01]+$} $digits] ? [scan $digits %b expected] : 0}]}
}
if {$parsed != 1 || $expected >= (1 << $width)} {
  stop "METAL_REVISION = $size'$base$digits in $package_file is not a $width-bit value"
}
puts "revision check: METAL_REVISION is $width bits, [format 0x%X $expected], in $package_file"

# Read the layout
set odb_file $layout_dir/$design.odb
if {![file readable $odb_file]} {
  stop "$odb_file is missing"
}
puts "revision check: $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the ties of each bit
set ties [dict create]
set strangers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match $metal_revision_cells $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {g_bit\[(\d+)\]\.u_(high|low)$} $name -> bit side]
      && [string match [dict get {high TIEHI* low TIELO*} $side] $master]} {
    dict set ties $bit $side $inst
  } else {
    lappend strangers "$name ($master)"
  }
}
judge cells [expr {[llength $strangers] == 0}] \
  [string trim "[llength $strangers] other cells under $metal_revision_cells [join $strangers {, }]"]
set extra {}
foreach bit [dict keys $ties] {
  if {$bit >= $width} {
    lappend extra $bit
  }
}
judge bits [expr {[llength $extra] == 0}] "ties found for bits [lsort -integer [dict keys $ties]], expected 0 to $msb"

# Count the loads that a tie's output drives
proc output_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  return 0
}

# Check both ties of every bit and read the bit from its join
set value 0
set complete 1
for {set bit 0} {$bit < $width} {incr bit} {
  set found {}
  foreach side {high low} {
    if {![dict exists $ties $bit $side]} {
      judge "bit $bit" 0 "no tie-$side"
      set complete 0
      continue
    }
    set inst [dict get $ties $bit $side]
    if {![$inst isPlaced]} {
      judge "bit $bit" 0 "tie-$side [string map {\\ {}} [$inst getName]] is not placed"
      set complete 0
    }
    lappend found $side
  }
  if {[llength $found] != 2} {
    continue
  }
  set high [dict get $ties $bit high]
  set low [dict get $ties $bit low]
  set high_loads [output_loads $high]
  set low_loads [output_loads $low]
  set single [expr {($high_loads > 0) != ($low_loads > 0)}]
  judge "bit $bit" $single "tie-high drives $high_loads loads, tie-low $low_loads"
  if {!$single} {
    set complete 0
    continue
  }
  if {$high_loads > 0} {
    set value [expr {$value | (1 << $bit)}]
  }

  # Measure the pair's gap in its row
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  set same_row [expr {[$high_box yMin] == [$low_box yMin]}]
  set gap [expr {max([$high_box xMin], [$low_box xMin]) - min([$high_box xMax], [$low_box xMax])}]
  set reach [expr {max([$high_box getDX], [$low_box getDX])}]
  set beside [expr {$same_row && $gap <= $reach}]
  set where [format "tie-high at (%.3f, %.3f), tie-low at (%.3f, %.3f) um" \
               [expr {double([$high_box xMin]) / $dbu}] [expr {double([$high_box yMin]) / $dbu}] \
               [expr {double([$low_box xMin]) / $dbu}] [expr {double([$low_box yMin]) / $dbu}]]
  if {$same_row} {
    append where [format ", gap %.3f um" [expr {double(max($gap, 0)) / $dbu}]]
  }
  set verdict [expr {$beside ? "side by side" : ($same_row ? "apart in one row" : "in different rows")}]
  if {$pairs_placed} {
    judge "pair $bit" $beside "$verdict: $where"
  } else {
    puts [format "INFO %-12s %s" "pair $bit" "$verdict: $where"]
  }
}

# Compare the value of the joins with the RTL
if {$complete} {
  judge value [expr {$value == $expected}] \
    "the joins read [format 0x%X $value], METAL_REVISION is [format 0x%X $expected]"
} else {
  judge value 0 "the joins cannot be read, since a bit misses a tie or a join"
}

puts "revision check: [expr {$failures ? "FAIL ($failures failed)" : "PASS"}]"
if {$failures} {
  exit 1
}

# Walpolar-DFE final layout figures

source flow/settings.tcl
set def_file [expr {[info exists ::env(FIGURES_DEF)] ? $::env(FIGURES_DEF) : "$build_dir/final/$design.def"}]
set slvt_limit 35.0
set target_aspect 1.25
set aspect_tolerance 0.005

# Read the kit and the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
puts "layout figures: $def_file"
read_def $def_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

# Print one figure against its limit
proc judge {item passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

# Count logic cells by Vt, leaving out taps, fill and decaps
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set physical_area [expr {$physical_area + $area}]
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
    set cell_area [expr {$cell_area + $area}]
  } else {
    lappend unknown $name
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
judge "cell flavours" [expr {[llength $unknown] == 0 && $cells > 0}] \
  "$cells logic cells, [llength [lsort -unique $unknown]] masters of no known Vt"

# SLVT share of the logic cells
set share [expr {$cells > 0 ? 100.0 * [dict get $counts SL] / $cells : 100.0}]
judge "SLVT share" [expr {$share <= $slvt_limit}] \
  [format "%.2f %% (%d SLVT, %d LVT, %d RVT), at most %.0f %%" $share [dict get $counts SL] \
     [dict get $counts L] [dict get $counts R] $slvt_limit]

# Outline of the core rows, wide east-west
set bounds {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$bounds eq ""} {
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $bounds x0 y0 x1 y1
    set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                  [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {$bounds eq ""} {
  error "layout figures: the layout has no rows"
}
lassign $bounds x0 y0 x1 y1
set core_width [expr {double($x1 - $x0) / $dbu}]
set core_height [expr {double($y1 - $y0) / $dbu}]
set aspect [expr {$core_width / $core_height}]
judge outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "core %.3f x %.3f um, aspect %.4f, target %.2f" $core_width $core_height $aspect $target_aspect]

# Final utilization, for the record
set core_area [expr {$core_width * $core_height}]
puts [format "INFO utilization   %.2f %% of the core: cells %.1f um2, macros %.1f um2, taps and fill %.1f um2 aside" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $physical_area]

puts "layout figures: [expr {$failures ? "FAIL, $failures items" : "PASS"}]"
if {$failures} {
  exit 1
}

# Walpolar-DFE spare coverage

source flow/settings.tcl
source flow/scan_trace.tcl
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set layout_dir [setting SPARE_LAYOUT_DIR $build_dir/final]
set out_dir [setting SPARE_OUT $layout_dir/spare_report]
set groups_file [setting SPARE_GROUPS $build_dir/spare_cells/spare_groups.tsv]
set limit [expr {$spare_reach + $spare_reach_allowance}]
file mkdir $out_dir

# Collect the report's lines by section and the checks' results
set sections {Groups Reach "Register reach" "Trial needs" Checks}
set lines [dict create]
set failures {}
proc say {section text} {
  dict lappend ::lines $section $text
  puts "spare report: $text"
}
proc judge {item passed detail} {
  set line [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  dict lappend ::lines Checks $line
  puts $line
  if {!$passed} {
    lappend ::failures $item
  }
}

# Write the report and the summary, and stop with the checks' verdict
proc finish {} {
  set report [open $::out_dir/spare_report.txt w]
  puts $report "Walpolar-DFE spare coverage of $::layout_dir/$::design.odb"
  foreach section $::sections {
    if {[dict exists $::lines $section]} {
      puts $report "\n$section"
      foreach line [dict get $::lines $section] {
        puts $report "  $line"
      }
    }
  }
  close $report

  # Fail on a section that the report lacks
  set text [read [set file [open $::out_dir/spare_report.txt]]]
  close $file
  foreach section $::sections {
    if {![regexp -line "^$section\$" $text]} {
      set line "FAIL sections: the report has no $section section"
      puts $line
      lappend ::failures sections
      set report [open $::out_dir/spare_report.txt a]
      puts $report "  $line"
      close $report
    }
  }

  set summary [open $::out_dir/summary.txt w]
  foreach line $::summary_lines {
    puts $summary $line
  }
  set verdict [expr {[llength $::failures] == 0 ? "PASS" : "FAIL ([join [lsort -unique $::failures] {, }])"}]
  puts $summary "spare report: $verdict"
  close $summary
  puts "spare report: $verdict, report in $::out_dir"
  exit [expr {[llength $::failures] == 0 ? 0 : 1}]
}
set summary_lines {}

# Read the layout and the groups that the spare stage wrote
set database $layout_dir/$design.odb
if {![file exists $database]} {
  judge database 0 "$database is missing"
  finish
}
if {![file exists $groups_file]} {
  judge "groups file" 0 "$groups_file is missing"
  finish
}
puts "spare report: $database, groups from $groups_file"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_groups [dict create]
set file [open $groups_file]
foreach row [split [read $file] \n] {
  if {$row eq "" || [string match #* $row] || [string match group* $row]} {
    continue
  }
  if {[llength [set fields [split $row \t]]] != 5} {
    judge "groups file" 0 "unparsed line '$row'"
    continue
  }
  lassign $fields group x y domains count
  dict set stage_groups $group [dict create x $x y $y domains [split $domains ,] count $count]
}
close $file
if {[dict size $stage_groups] == 0} {
  judge "groups file" 0 "$groups_file lists no group"
}

# Name each domain's clock net at its mux output
set domain_nets [dict create]
foreach {domain pin} [concat $spare_clock_pins $spare_unjudged_clock_pins] {
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [file tail $pin]]] eq "NULL" || [$iterm getNet] eq "NULL"} {
    judge "clock domains" 0 "no net on $pin"
    continue
  }
  dict set domain_nets [[$iterm getNet] getName] $domain
}
set judged_domains [dict keys [dict create {*}$spare_clock_pins]]

# Trace a clock pin back through buffers, inverters and clock gates to a domain's mux, or to where it starts
# Registers share leaf nets, so every net passed on the way is remembered.
set traced [dict create]
proc clock_domain {iterm} {
  set net [$iterm getNet]
  set passed {}
  set domain "unconnected"
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $::traced $name]} {
      set domain [dict get $::traced $name]
      break
    }
    lappend passed $name
    if {[dict exists $::domain_nets $name]} {
      set domain [dict get $::domain_nets $name]
      break
    }
    if {[llength $passed] > 64} {
      set domain "loop at $name"
      break
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      set domain [expr {[llength $ports] > 0 ? "port [join $ports]" : "undriven $name"}]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* $master]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] != 1} {
      set domain "cell [plain_name [$inst getName]]"
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  foreach name $passed {
    dict set ::traced $name $domain
  }
  return $domain
}

# Sort the cells into spares and the logic that they serve
# Taps, fill, decaps and macros have no logic for a spare to replace.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set spares [dict create]
set logic {}
set registers {}
set unnamed {}
set logic_area 0.0
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set logic_area [expr {$logic_area + $area}]
  incr logic_count
  set name [plain_name [$inst getName]]
  if {[string match spare_g* $name]} {
    if {![regexp {^(spare_g\d+)_(tiehi|tielo|gate_[a-z]+|flop_[a-z]+|[a-z0-9]+)(?:_\d+)?$} $name -> group kind]} {
      lappend unnamed $name
      continue
    }
    dict set spares $name [dict create inst $inst group $group kind $kind area $area \
                             status [$inst getPlacementStatus] point [centre $inst]]
    continue
  }
  if {![$inst isPlaced]} {
    continue
  }
  lappend logic [list $name {*}[centre $inst]]
  if {[is_register_master $master_name]} {
    lappend registers [list $name {*}[centre $inst] [clock_domain [$inst findITerm CLK]]]
  }
}
puts "spare report: [dict size $spares] spares, [llength $logic] placed logic cells, [llength $registers] registers"

# Tally the groups and their kinds
set groups [dict create]
set kinds [dict create]
set spare_area 0.0
dict for {name spare} $spares {
  dict with spare {
    dict lappend groups $group $name
    dict incr kinds $kind
    set spare_area [expr {$spare_area + $area}]
  }
}
set labels [dict create]
foreach domain $judged_domains {
  dict set labels [string map {_clk {}} $domain] $domain
}
set group_domains [dict create]
dict for {group names} $groups {
  foreach name $names {
    if {[regexp {_gate_([a-z]+)$} $name -> label]} {
      dict lappend group_domains [expr {[dict exists $labels $label] ? [dict get $labels $label] : $label}] $group
    }
  }
}
say Groups [format "%d groups, %d spare cells, %.1f um2, %.2f%% of the standard-cell area (%.1f um2) and %.2f%% of its %d cells" \
              [dict size $groups] [dict size $spares] $spare_area [expr {100.0 * $spare_area / $logic_area}] \
              $logic_area [expr {100.0 * [dict size $spares] / $logic_count}] $logic_count]
say Groups "cells by kind over all groups:"
foreach kind [lsort [dict keys $kinds]] {
  say Groups [format "  %-12s %5d" $kind [dict get $kinds $kind]]
}
say Groups "groups by the clock domain of their flops:"
foreach domain [lsort [dict keys $group_domains]] {
  say Groups [format "  %-12s %5d" $domain [llength [dict get $group_domains $domain]]]
}
lappend summary_lines [format "groups %d, spares %d, %.1f um2 (%.2f%% of cell area)" [dict size $groups] \
                         [dict size $spares] $spare_area [expr {100.0 * $spare_area / $logic_area}]]

# Compare each group with the stage's list and report how far it has moved since
set missing {}
set loose {}
set largest_move 0.0
dict for {group expected} $stage_groups {
  set names [list ${group}_tiehi ${group}_tielo]
  foreach domain [dict get $expected domains] {
    set label [string map {_clk {}} $domain]
    lappend names ${group}_gate_$label
    for {set flop 0} {$flop < $spare_flops_per_domain} {incr flop} {
      lappend names ${group}_flop_${label}_$flop
    }
  }
  foreach {kind master count level} $spare_kinds {
    for {set number 0} {$number < $count} {incr number} {
      lappend names ${group}_${kind}_$number
    }
  }
  if {[llength $names] != [dict get $expected count]} {
    judge "groups file" 0 "$group lists [dict get $expected count] cells, the settings give [llength $names]"
  }
  set sum_x 0.0
  set sum_y 0.0
  set found 0
  foreach name $names {
    if {![dict exists $spares $name]} {
      lappend missing $name
      continue
    }
    if {[dict get $spares $name status] ni {FIRM LOCKED}} {
      lappend loose "$name ([dict get $spares $name status])"
    }
    lassign [dict get $spares $name point] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr found
  }
  if {$found > 0} {
    set move [expr {hypot($sum_x / $found - [dict get $expected x], $sum_y / $found - [dict get $expected y])}]
    set largest_move [expr {max($largest_move, $move)}]
  }
}
set strays [lsearch -all -inline -not [lmap group [dict keys $groups] {dict exists $stage_groups $group}] 1]
say Groups [format "largest move of a group's centre from the stage's: %.2f um (not judged)" $largest_move]
judge spares [expr {[llength $missing] == 0 && [llength $loose] == 0 && [llength $unnamed] == 0 && [llength $strays] == 0}] \
  [format "%d missing%s, %d not fixed%s, %d misnamed%s, %d in no listed group" \
     [llength $missing] [expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}] \
     [llength $loose] [expr {[llength $loose] ? " ([join [lrange $loose 0 4] {, }])" : ""}] \
     [llength $unnamed] [expr {[llength $unnamed] ? " ([join [lrange $unnamed 0 4] {, }])" : ""}] [llength $strays]]

# Find each group's tie-high and tie-low on the group's own tie nets
set untied {}
dict for {group names} $groups {
  foreach {kind pin net_name} [list tiehi H ${group}_high tielo L ${group}_low] {
    set inst [$block findInst ${group}_$kind]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [$iterm getNet] eq "NULL"
        || [[$iterm getNet] getName] ne $net_name} {
      lappend untied "$group $kind"
    }
  }
}
judge ties [expr {[llength $untied] == 0}] \
  [expr {[llength $untied] ? "[llength $untied] ties missing or off their net: [join [lrange $untied 0 5] {, }]" \
           : "every group has its tie-high and tie-low"}]

# Check that every spare flop is on a scan chain, once the chains are stitched
set stitched 0
set flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if {![is_scan_master [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {[string match spare_g* [$inst getName]]} {
    incr flops
    if {$net eq "NULL" || [regexp {^spare_g\d+_(high|low)$} [$net getName]]} {
      lappend off_chain [$inst getName]
    }
  } elseif {$net ne "NULL"} {
    set stitched 1
  }
}
if {$stitched} {
  judge "scan chains" [expr {[llength $off_chain] == 0}] \
    [format "%d of %d spare flops off the chains%s" [llength $off_chain] $flops \
       [expr {[llength $off_chain] ? ": [join [lrange $off_chain 0 4] {, }]" : ""}]]
} elseif {[file tail $layout_dir] eq "final"} {
  judge "scan chains" 0 "the final layout has no stitched scan chain"
} else {
  say Checks "scan chains not yet stitched, so the spare flops' scan inputs are not judged"
}

# Make a table of candidate spares for each tile of the core, by kind
# A point of a tile lies within half the tile's diagonal of its centre, so only spares within a diagonal of the
# nearest to the centre can be nearest to any point of it.
set tile 4.0
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set tiles_x [expr {int(ceil(([$core xMax] / double($dbu) - $core_x) / $tile))}]
set tiles_y [expr {int(ceil(([$core yMax] / double($dbu) - $core_y) / $tile))}]
set points [dict create]
dict for {name spare} $spares {
  lassign [dict get $spare point] x y
  set entry [list $x $y [dict get $spare group]]
  dict lappend points [dict get $spare kind] {*}$entry
  dict lappend points any {*}$entry
}
proc build_table {kind} {
  set diagonal [expr {hypot($::tile, $::tile)}]
  for {set i 0} {$i < $::tiles_x} {incr i} {
    set tile_x [expr {$::core_x + ($i + 0.5) * $::tile}]
    for {set j 0} {$j < $::tiles_y} {incr j} {
      set tile_y [expr {$::core_y + ($j + 0.5) * $::tile}]
      set best Inf
      set distances {}
      foreach {x y group} [dict get $::points $kind] {
        set distance [expr {hypot($x - $tile_x, $y - $tile_y)}]
        lappend distances $distance
        set best [expr {min($best, $distance)}]
      }
      set candidates {}
      foreach {x y group} [dict get $::points $kind] distance $distances {
        if {$distance <= $best + $diagonal} {
          lappend candidates $x $y $group
        }
      }
      set ::table($kind,$i,$j) $candidates
    }
  }
}
proc nearest {kind x y} {
  set i [expr {min($::tiles_x - 1, max(0, int(($x - $::core_x) / $::tile)))}]
  set j [expr {min($::tiles_y - 1, max(0, int(($y - $::core_y) / $::tile)))}]
  set best Inf
  set best_group ""
  foreach {spare_x spare_y group} $::table($kind,$i,$j) {
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set best_group $group
    }
  }
  return [list $best $best_group]
}
proc quantile {values share} {
  if {[llength $values] == 0} {
    return 0.0
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]]
}
if {[catch {
  foreach kind [dict keys $points] {
    build_table $kind
  }

  # Measure every logic cell to the nearest group and to the nearest spare of each kind
  say Reach [format "limit %.1f um: the reach of %.1f um and an allowance of %.1f um" $limit $spare_reach $spare_reach_allowance]
  say Reach "[llength $logic] placed logic cells measured, centre to centre"
  set measured [concat any [lsort [lsearch -all -inline -not -regexp [dict keys $points] {^(any|flop_|gate_)}]]]
  set distances [dict create]
  set beyond [dict create]
  foreach entry $logic {
    lassign $entry name x y
    foreach kind $measured {
      set distance [lindex [nearest $kind $x $y] 0]
      dict lappend distances $kind $distance
      if {$distance > $limit} {
        dict lappend beyond $kind [list $name $distance $x $y]
      }
    }
  }
  say Reach "spare flops and their clock gates are measured by domain under Register reach"
  say Reach [format "%-14s %9s %9s %7s" "nearest" "largest" "99%" "beyond"]
  foreach kind $measured {
    set values [dict get $distances $kind]
    set count [expr {[dict exists $beyond $kind] ? [llength [dict get $beyond $kind]] : 0}]
    say Reach [format "%-14s %9.2f %9.2f %7d" [expr {$kind eq "any" ? "group" : $kind}] \
                 [tcl::mathfunc::max {*}$values] [quantile $values 0.99] $count]
  }
  set group_values [dict get $distances any]
  set far [expr {[dict exists $beyond any] ? [lsort -real -decreasing -index 1 [dict get $beyond any]] : {}}]
  foreach entry [lrange $far 0 9] {
    say Reach [format "beyond: %s at %.2f um, placed at %.2f %.2f" {*}$entry]
  }
  lappend summary_lines [format "cells %d, to the nearest group largest %.2f um, 99%% %.2f um, %d beyond %.1f um" \
                           [llength $logic] [tcl::mathfunc::max {*}$group_values] [quantile $group_values 0.99] \
                           [llength $far] $limit]
  judge reach [expr {[llength $far] == 0}] \
    [format "%d of %d cells beyond %.1f um of a group, the farthest %s" [llength $far] [llength $logic] $limit \
       [expr {[llength $far] ? [format "%s at %.2f um" {*}[lrange [lindex $far 0] 0 1]] \
                : [format "at %.2f um" [tcl::mathfunc::max {*}$group_values]]}]]
} message]} {
  judge reach 0 "could not run: $message"
}

# Measure each register to the nearest spare flop of its own domain
if {[catch {
  set by_domain [dict create]
  set apart [dict create]
  foreach entry $registers {
    lassign $entry name x y domain
    if {$domain ni $judged_domains} {
      dict incr apart $domain
      continue
    }
    set kind flop_[string map {_clk {}} $domain]
    set distance [expr {[dict exists $points $kind] ? [lindex [nearest $kind $x $y] 0] : Inf}]
    dict lappend by_domain $domain [list $name $distance $x $y]
  }
  say "Register reach" [format "%-10s %9s %9s %9s %7s" domain registers largest 99% beyond]
  set domain_faults {}
  foreach domain $judged_domains {
    if {![dict exists $by_domain $domain]} {
      say "Register reach" [format "%-10s %9d" $domain 0]
      continue
    }
    set entries [lsort -real -decreasing -index 1 [dict get $by_domain $domain]]
    set values [lmap entry $entries {lindex $entry 1}]
    set far {}
    foreach entry $entries {
      if {[lindex $entry 1] > $limit} {
        lappend far $entry
      }
    }
    say "Register reach" [format "%-10s %9d %9.2f %9.2f %7d" $domain [llength $entries] [lindex $values 0] \
                            [quantile $values 0.99] [llength $far]]
    foreach entry [lrange $far 0 4] {
      say "Register reach" [format "  beyond: %s at %.2f um, placed at %.2f %.2f" {*}$entry]
    }
    if {[llength $far] > 0} {
      lappend domain_faults "$domain [llength $far] of [llength $entries] (farthest [format %.2f [lindex $values 0]] um)"
    }
    lappend summary_lines [format "%s registers %d, to the nearest own spare flop largest %.2f um, %d beyond" \
                             $domain [llength $entries] [lindex $values 0] [llength $far]]
  }
  say "Register reach" "not judged, no spare flops of their clock:"
  foreach domain [lsort [dict keys $apart]] {
    say "Register reach" [format "  %-24s %6d registers" $domain [dict get $apart $domain]]
  }
  judge "register reach" [expr {[llength $domain_faults] == 0}] \
    [expr {[llength $domain_faults] ? "registers beyond $limit um of a spare flop of their domain: [join $domain_faults {; }]" \
             : "every core_clk, hclk and rf_clk register within $limit um of a spare flop of its domain"}]
} message]} {
  judge "register reach" 0 "could not run: $message"
}

# Find a group near the changed logic that alone holds twice the trial's count of every kind
proc serving_group {x y} {
  set options {}
  dict for {group names} $::groups {
    set distance Inf
    foreach name $names {
      lassign [dict get $::spares $name point] spare_x spare_y
      set distance [expr {min($distance, hypot($spare_x - $x, $spare_y - $y))}]
    }
    if {$distance > $::limit} {
      continue
    }
    set held [dict create]
    foreach name $names {
      dict incr held [dict get $::spares $name kind]
    }
    set short {}
    foreach {kind count} $::spare_trial_needs {
      set have [expr {[dict exists $held $kind] ? [dict get $held $kind] : 0}]
      if {$have < 2 * $count} {
        lappend short "$kind $have"
      }
    }
    lappend options [list $group $distance $short]
  }
  set options [lsort -real -index 1 $options]
  foreach option $options {
    if {[llength [lindex $option 2]] == 0} {
      return [list [lindex $option 0] [lindex $option 1] [llength $options]]
    }
  }
  return [list "" Inf [llength $options]]
}
if {[catch {
  if {[llength $spare_trial_needs] % 2 != 0} {
    error "spare_trial_needs is not a list of kind and count pairs"
  }
  set changed {}
  foreach entry $logic {
    foreach pattern $spare_trial_cells {
      if {[string match $pattern [lindex $entry 0]]} {
        lappend changed $entry
        break
      }
    }
  }
  foreach pattern $spare_trial_cells {
    set count [llength [lsearch -all -glob -index 0 $changed $pattern]]
    say "Trial needs" [format "cells matching %-28s %5d" $pattern $count]
  }
  if {[llength $spare_trial_needs] == 0} {
    say "Trial needs" "the trial lists no needs (spare_trial_needs is empty), so nothing near the changed logic is checked"
    lappend summary_lines "trial needs: none listed, not checked"
  } elseif {[llength $changed] == 0} {
    judge "trial needs" 0 "no placed cell matches spare_trial_cells, so the changed logic cannot be found"
  } else {
    set needs [join [lmap {kind count} $spare_trial_needs {format "%s %d" $kind [expr {2 * $count}]}] {, }]
    say "Trial needs" "each serving group must hold: $needs"
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $changed {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set centroid_x [expr {$sum_x / [llength $changed]}]
    set centroid_y [expr {$sum_y / [llength $changed]}]
    lassign [serving_group $centroid_x $centroid_y] group distance within
    say "Trial needs" [format "centroid of %d changed cells at %.2f %.2f: %d groups within %.1f um, %s" \
                         [llength $changed] $centroid_x $centroid_y $within $limit \
                         [expr {$group ne "" ? [format "served by %s at %.2f um" $group $distance] : "none serves"}]]
    set unserved {}
    set farthest 0.0
    foreach entry $changed {
      lassign $entry name x y
      lassign [serving_group $x $y] cell_group cell_distance
      if {$cell_group eq ""} {
        lappend unserved $name
      } else {
        set farthest [expr {max($farthest, $cell_distance)}]
      }
    }
    set served [expr {[llength $changed] - [llength $unserved]}]
    say "Trial needs" [format "changed cells served by a group: %d of %d%s" $served [llength $changed] \
                         [expr {$served ? [format ", the farthest serving group at %.2f um" $farthest] : ""}]]
    foreach name [lrange $unserved 0 9] {
      say "Trial needs" "  not served: $name"
    }
    lappend summary_lines [format "trial needs: centroid served by %s, %d of %d changed cells unserved" \
                             [expr {$group ne "" ? [format "%s at %.2f um" $group $distance] : "no group"}] \
                             [llength $unserved] [llength $changed]]
    judge "trial needs" [expr {$group ne "" && [llength $unserved] == 0}] \
      [format "centroid %s, %d of %d changed cells without a serving group within %.1f um" \
         [expr {$group ne "" ? "served by $group" : "not served"}] [llength $unserved] [llength $changed] $limit]
  }
} message]} {
  judge "trial needs" 0 "could not run: $message"
}

finish

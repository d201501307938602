# Walpolar-DFE scan flop swap

# Read the constraints only after the swap, since they name pins of the flops
set from_stage pdn
set defer_constraints 1
source flow/load.tcl
source flow/scan_trace.tcl
set stage scan_swap
file mkdir $build_dir/$stage

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $enable_net
}

# Sort the registers by scan domain
# The clock mux's own synchronizers run on a PLL clock that no test mux feeds, so they stay plain,
# as do the asynchronous reset synchronizers, which have no scan twin.
set twins [dict create]
foreach {flop twin} $scan_twins {
  dict set twins $flop $twin
}
set swaps {}
set non_scan {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    if {[scan_domain $inst] ne ""} {
      lappend clock_gates $inst
    }
    continue
  }
  if {![is_register_master $master]} {
    continue
  }
  regexp {^([^_]+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour
  set domain [scan_domain $inst]
  if {$domain eq "" || ![dict exists $twins $base]} {
    lappend non_scan [list [plain_name [$inst getName]] $master [expr {$domain eq "" ? "no scan clock" : "no scan twin"}]]
    continue
  }
  lappend swaps [list $inst [dict get $twins $base]_ASAP7_75t_$flavour $domain]
}
puts "scan_swap: [llength $swaps] flops to swap, [llength $non_scan] stay plain"

# Swap each flop for its twin, keeping name and nets
set by_domain [dict create]
foreach swap $swaps {
  lassign $swap inst twin domain
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  dict incr by_domain $domain
}
puts "scan_swap: swapped by domain $by_domain"

# Let the clock gates open while scan_en shifts
set opened 0
foreach gate $clock_gates {
  set test_pin [$gate findITerm SE]
  set net [$test_pin getNet]
  set tied 1
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tied 0
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set tied 0
    }
  }
  if {!$tied} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $enable_net
  incr opened
}
puts "scan_swap: $opened clock gates opened by $scan_enable_port"

# Remove tie cells left without loads, but for the metal revision's
set removed 0
set revision_ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match $metal_revision_cells [plain_name [$inst getName]]]} {
    $inst setDoNotTouch 1
    incr revision_ties
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan_swap: $removed idle tie cells removed, $revision_ties metal revision ties kept"

# Connect the supplies of the new cells
global_connect

# List the registers that stay plain
set file [open $build_dir/$stage/non_scan.txt w]
foreach entry $non_scan {
  puts $file [join $entry \t]
}
close $file
puts "scan_swap: plain registers listed in $build_dir/$stage/non_scan.txt"

# Constrain the scan netlist
read_sdc $mode_sdc

# Save the scan netlist
write_db $build_dir/$stage/$design.odb
write_def $build_dir/$stage/$design.def
puts "scan_swap: checkpoint in $build_dir/$stage"
report_stage $stage 0

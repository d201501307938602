# Walpolar-DFE synthesis

source flow/settings.tcl
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)
puts "synth: $design, $::env(THREADS) threads, results in $out"

# Bar the flops without a scan twin, so that every flop can become SDFH or SDFL later
set barred [concat $dont_use_cells {SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}]
set clock_gate ICGx2_ASAP7_75t_SL

# Read the libraries, macros last
puts "synth: reading [llength $slow_libs] Liberty files"
read_liberty $slow_libs
set_dont_use $barred
read_lef $tech_lef
read_lef [concat $cell_lefs $macro_lefs]

# Read the RTL
set rtl_files $::env(RTL_FILES)
puts "synth: reading [llength $rtl_files] RTL files"
set_flatten_separator /
set_keep_hierarchy -all -across
set read_options [list -top $design]
foreach folder $::env(RTL_INCLUDES) {
  lappend read_options -include $folder
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lappend read_options -parameter $setting
  }
}
read_rtl {*}$read_options $rtl_files

# Keep every register as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate enabled registers with the kit ICG
set_clock_gating -cells $clock_gate -min_bits 4

# Prefer RVT and LVT over SLVT
set_layout_estimate -figures {leak_price 0.25}

# Constrain in the wide mode
puts "synth: reading $mode_sdc"
read_sdc -read_dir /opt/signoff $mode_sdc

# Keep both ties of every metal revision bit
# Without dont_touch the open tie of each bit goes, since nothing reads it.
set revision_ties [get_cells -quiet $metal_revision_cells]
if {[llength $revision_ties] == 0} {
  error "synth: no metal revision cells match $metal_revision_cells"
}
set_dont_touch $revision_ties
puts "synth: [llength $revision_ties] metal revision cells kept"

# Build
puts "synth: synthesizing"
synthesize -stages $out/stages -removed $out/removed_registers.txt
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$design.v
write_reference -findings $out/reference.findings $out/reference.v
puts "synth: netlist written to $out/$design.v"

# Count cells by unit, Vt and kind, from the netlist as written
puts "synth: counting cells"
set areas [dict create]
set counts [dict create]
set netlist [open $out/$design.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z]\w*)\s+\\?(\S+)\s+\($} $line -> master name]} {
    continue
  }
  if {![dict exists $areas $master]} {
    set cell [get_lib_cells */$master]
    dict set areas $master [list [get_property $cell area] [get_property $cell is_buffer]]
  }
  lassign [dict get $areas $master] area is_buffer
  set unit top
  if {[string first / $name] > 0} {
    set unit [lindex [split $name /] 0]
  }
  set vt other
  if {$master in $macro_masters} {
    set vt macro
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
  }
  set kind logic
  if {$vt eq "macro"} {
    set kind macro
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    set kind flop
  } elseif {[regexp {^ICG} $master]} {
    set kind clock_gate
  } elseif {[regexp {^TIE(HI|LO)} $master]} {
    set kind tie
  } elseif {$is_buffer} {
    set kind buffer
  }
  foreach key [list "unit $unit" "vt $vt" "kind $kind" "all all"] {
    dict incr counts "$key count"
    dict set counts "$key area" [expr {[dict exists $counts "$key area"] ? [dict get $counts "$key area"] + $area : $area}]
  }
}
close $netlist

# Write the cell report
set report [open $out/cells.txt w]
set total [dict get $counts "all all count"]
set bare $total
foreach kind {buffer tie} {
  if {[dict exists $counts "kind $kind count"]} {
    set bare [expr {$bare - [dict get $counts "kind $kind count"]}]
  }
}
puts $report [format "%-24s %8s %12s" group cells area_um2]
foreach group {unit vt kind} {
  puts $report ""
  foreach key [lsort [dict keys $counts "$group * count"]] {
    set label [lindex $key 1]
    puts $report [format "%-24s %8d %12.2f" "$group $label" [dict get $counts "$group $label count"] \
                    [dict get $counts "$group $label area"]]
  }
}
puts $report ""
puts $report [format "%-24s %8d %12.2f" "all cells" $total [dict get $counts "all all area"]]
puts $report [format "%-24s %8d" "without buffers, ties" $bare]
close $report
puts "synth: $total cells, $bare without buffers and ties, [format %.1f [dict get $counts {all all area}]] um2"

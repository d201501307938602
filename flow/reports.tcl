# Stage reports

# Report area, Vt, timing and congestion of a stage
proc report_stage {stage placed} {
  global design build_dir
  set dir $build_dir/$stage
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set lines {}
  puts "report: $stage"

  # Measure the areas
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set totals [dict create cells 0.0 taps 0.0 macros 0.0 RVT 0.0 LVT 0.0 SLVT 0.0]
  set counts [dict create cells 0 taps 0 macros 0 RVT 0 LVT 0 SLVT 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set kind taps
    } else {
      set kind cells
      if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        set vt [dict get {R RVT L LVT SL SLVT} $flavour]
        dict incr counts $vt
        dict set totals $vt [expr {[dict get $totals $vt] + $area}]
      }
    }
    dict incr counts $kind
    dict set totals $kind [expr {[dict get $totals $kind] + $area}]
  }
  set used [expr {[dict get $totals cells] + [dict get $totals taps] + [dict get $totals macros]}]
  lappend lines [format "core area            %12.2f um2" $core_area]
  foreach kind {cells taps macros} {
    lappend lines [format "%-20s %12.2f um2 %8d" $kind [dict get $totals $kind] [dict get $counts $kind]]
  }
  lappend lines [format "utilization          %11.2f %%" [expr {100 * $used / $core_area}]]

  # Count cells by Vt
  set cells [dict get $counts cells]
  foreach vt {RVT LVT SLVT} {
    lappend lines [format "%-20s %8d cells %6.2f %% %10.2f um2" "Vt $vt" [dict get $counts $vt] \
                     [expr {$cells > 0 ? 100.0 * [dict get $counts $vt] / $cells : 0}] [dict get $totals $vt]]
  }

  # Time the stage at SS in the wide mode
  if {$placed} {
    estimate_parasitics -placement
    set wires "wires estimated from placement"
  } else {
    set wires "no wires, cells unplaced"
  }
  report_checks -path_delay max -group_path_count 5 -format end > $dir/setup_ends.txt
  report_checks -path_delay min -group_path_count 5 -format end > $dir/hold_ends.txt
  report_checks -path_delay max > $dir/setup_path.txt
  foreach {label check} {setup -max hold -min} {
    set worst [worst_slack $check]
    set total [total_negative_slack $check]
    lappend lines [format "%-5s WNS %9.2f ps  TNS %12.2f ps  worst slack %9.2f ps  (%s)" $label \
                     [expr {min(0.0, $worst)}] $total $worst $wires]
  }

  # Estimate the congestion
  if {$placed} {
    tee -file $dir/congestion.txt \
      [list global_route -allow_congestion -verbose -congestion_report_file $dir/congestion.rpt]
    set usage "not found"
    set tightest "not found"
    set report [open $dir/congestion.txt]
    foreach line [split [read $report] \n] {
      regexp {^Total\s+\d+\s+\d+\s+(\S+)\s+(.*)$} $line -> usage overflow
      regexp {Tightest area (.*)$} $line -> tightest
    }
    close $report
    if {![info exists overflow]} {
      error "report: no congestion figures in $dir/congestion.txt"
    }
    lappend lines "routing usage        $usage, overflow H / V / total $overflow"
    lappend lines "tightest area        $tightest"
  } else {
    lappend lines "congestion           not estimated before placement"
  }

  # Print and keep the figures
  set file [open $dir/report.txt w]
  foreach line $lines {
    puts "  $line"
    puts $file $line
  }
  close $file
}

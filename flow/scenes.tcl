# Timing scenes of every mode at both corners

# Fast libraries beside the slow ones
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz
                 OA_%s_FF_nldm_211120.lib.gz SIMPLE_%s_FF_nldm_211120.lib.gz
                 SEQ_%s_FF_nldm_220123.lib} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}

# The macros have a single view, so both corners share it
set slow_scene_libs $slow_libs
set fast_scene_libs [concat $fast_libs $macro_libs]

# Read the libraries of both corners
proc read_scene_libraries {} {
  foreach lib [lsort -unique [concat $::slow_scene_libs $::fast_scene_libs]] {
    read_liberty $lib
  }
}

# Constrain each mode from its own SDC, the tree built, and time it at SS and FF
proc define_mode_scenes {modes} {
  set ::clock_tree_built 1
  foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
  }
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
    define_scene ${mode}_ss -mode $mode -liberty $::slow_scene_libs
    define_scene ${mode}_ff -mode $mode -liberty $::fast_scene_libs
  }
  reread_mode_sdcs $modes
}

# Read each mode's SDC again once both corners and the wires are in
# at_mean_arrival picks the reference register of the port budgets from the corners and parasitics that
# the session holds when the SDC is read. Read before the scenes existed, it picked a scan_clk register
# 20 ps later than sign-off's at FF, and the input paths in shift read up to 22 ps better than at sign-off.
proc reread_mode_sdcs {modes {sdc_dir constraints}} {
  foreach mode $modes {
    set_mode $mode
    read_sdc -mode $mode $sdc_dir/$mode.sdc
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
}

# Report the worst setup and hold of every scene
proc report_scenes {modes file_name} {
  set lines {}
  foreach mode $modes {
    set_mode $mode
    foreach corner {ss ff} {
      set scene ${mode}_$corner
      foreach {label check} {setup -max hold -min} {
        set worst [worst_slack -scene $scene $check]
        lappend lines [format "%-7s %-2s %-5s worst slack %9.2f ps  TNS %12.2f ps" $mode $corner $label \
                         $worst [total_negative_slack -scene $scene $check]]
      }
    }
  }
  set_mode [lindex $modes 0]
  set file [open $file_name w]
  foreach line $lines {
    puts "  $line"
    puts $file $line
  }
  close $file
}

# Scan domain tracing

# Drop the escapes that the database keeps in flat names
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Tell registers, clock gates and latches by their kit names
proc is_register_master {name} {
  return [regexp {^(DFF|SDF)} $name]
}
proc is_scan_master {name} {
  return [regexp {^SDF[HL]x} $name]
}
proc is_state_master {name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]
}

# Find the clock ports behind a clock pin
proc clock_ports {iterm} {
  set clock_names [list $::scan_clock_port]
  foreach {domain ports} $::scan_domains {
    set clock_names [concat $clock_names $ports]
  }
  set found {}
  set visited [dict create]
  set pending [list $iterm]
  while {[llength $pending] > 0} {
    set pending [lassign $pending pin]
    set net [$pin getNet]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_names} {
        lappend found [$bterm getName]
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [is_register_master $master]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} {
          continue
        }
        # A clock gate passes only its clock
        if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend pending $input
      }
    }
  }
  return [lsort -unique $found]
}

# Name the scan domain of a register, or none if scan_clk does not reach it
proc scan_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return ""
  }
  set ports [clock_ports $clock]
  if {$::scan_clock_port ni $ports} {
    return ""
  }
  set functional [lsearch -all -inline -not -exact $ports $::scan_clock_port]
  foreach {domain domain_ports} $::scan_domains {
    set inside 1
    foreach port $functional {
      if {$port ni $domain_ports} {
        set inside 0
      }
    }
    if {$inside && [llength $functional] > 0} {
      return $domain
    }
  }
  return ""
}

# Tell the first stage of a synchronizer: no register of its own synchronizer feeds it
proc is_sync_first_stage {inst} {
  set name [plain_name [$inst getName]]
  if {![string match $::sync_pattern $name]} {
    return 0
  }
  set owner [file dirname $name]
  set visited [dict create]
  set pending [list [$inst findITerm D] 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending pin depth]
    if {$pin eq "NULL" || $depth > 8} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[is_state_master $master]} {
        if {[file dirname [plain_name [$source getName]]] eq $owner} {
          return 0
        }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input [expr {$depth + 1}]
        }
      }
    }
  }
  return 1
}

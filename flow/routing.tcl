# Walpolar-DFE detailed routing helpers

# Keep the router's vias off the macro pins
# A V4 via dropped straight onto a macro pin comes within the spacing rule of the macro's own M4 supply
# stubs, which start 48 nm behind the pin edge. An M5 blockage along each pin edge makes every pin leave
# on M4 first. The caller takes the blockages away again after routing.
proc block_macro_pin_edges {block} {
  set tech [ord::get_db_tech]
  set strip [expr {round(0.1 * [$tech getDbUnitsPerMicron])}]
  set m5 [$tech findLayer M5]
  set blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set edge [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
      lappend blockages [odb::dbObstruction_create $block $m5 [expr {$edge - $strip}] [$box yMin] \
                           [expr {$edge + $strip}] [$box yMax]]
    }
  }
  puts "routing: M5 blockages along [llength $blockages] macro pin edges"
  return $blockages
}

proc free_macro_pin_edges {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# Find the signal nets that a router report names
proc nets_in_violations {block file_name} {
  set report [open $file_name]
  set names [regexp -all -inline -line {net:(\S+)} [read $report]]
  close $report
  set nets [dict create]
  foreach {match name} $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "routing: $file_name names net $name, which the design does not hold"
    }
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

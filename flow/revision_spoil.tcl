# Metal revision check on a spoiled copy

source flow/settings.tcl
set layout_dir $::env(REVISION_LAYOUT_DIR)
set spoil $::env(REVISION_SPOIL)
set out $::env(REVISION_SPOIL_OUT)
read_db $layout_dir/$design.odb
set block [ord::get_db_block]

# Find the ties of bit 0 and their output pins
proc tie {side} {
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $::metal_revision_cells $name] && [regexp {g_bit\[0\]\.u_(\w+)$} $name -> found]
        && $found eq $side} {
      return $inst
    }
  }
  error "revision spoil: no tie-$side of bit 0"
}
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "revision spoil: [$inst getName] has no output"
}
set high [tie high]
set low [tie low]

# Place every tie-high against the right edge of its tie-low
proc pair_all {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match *u_high $name] || ![string match $::metal_revision_cells [string map {\\ {}} $name]]} {
      continue
    }
    set low [$::block findInst [string range $name 0 end-4]low]
    set box [$low getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient [$low getOrient]
    $inst setLocation [$box xMax] [$box yMin]
  }
}

switch -- $spoil {
  no_high {
    puts "revision spoil: removing [$high getName]"
    $high setDoNotTouch 0
    odb::dbInst_destroy $high
  }
  swap_join {
    puts "revision spoil: joining bit 0 to its other tie"
    set high_pin [output_pin $high]
    set low_pin [output_pin $low]
    set loads [$low_pin getNet]
    set open [$high_pin getNet]
    $high setDoNotTouch 0
    $low setDoNotTouch 0
    $high_pin disconnect
    $low_pin disconnect
    $high_pin connect $loads
    if {$open ne "NULL"} {
      $low_pin connect $open
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
  }
  paired {
    puts "revision spoil: placing every pair side by side"
    pair_all
  }
  apart {
    puts "revision spoil: placing every pair side by side but bit 0, whose tie-high goes one row up"
    pair_all
    set location [$high getLocation]
    $high setLocation [lindex $location 0] [expr {[lindex $location 1] + round($row_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  }
  default {
    error "revision spoil: unknown spoil $spoil"
  }
}

file mkdir $out
write_db $out/$design.odb
puts "revision spoil: $out/$design.odb"

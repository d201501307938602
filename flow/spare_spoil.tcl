# Walpolar-DFE spoiled spare layouts

source flow/settings.tcl
set layout_dir $::env(SPARE_LAYOUT_DIR)
set spoil $::env(SPARE_SPOIL)
set spoil_dir $::env(SPARE_SPOIL_DIR)
file mkdir $spoil_dir
read_db $layout_dir/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$spare_reach + $spare_reach_allowance}]

# Gather each group's cells and centre
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
    dict lappend members $group $inst
  }
}
set centres [dict create]
dict for {group insts} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  dict set centres $group [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Pick the group that alone reaches the most logic cells, so that its loss must show
set alone [dict create]
set index 0
foreach inst [$block getInsts] {
  if {[incr index] % 7 != 0 || [string match spare_g* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [lsort -real -index 1 [lmap {group centre} $centres {
    list $group [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
  }]]
  if {[lindex $distances 1 1] > $limit} {
    dict incr alone [lindex $distances 0 0]
  }
}
if {[dict size $alone] == 0} {
  error "spare spoil: no group alone reaches a logic cell"
}
set chosen [lindex [lsort -integer -decreasing -stride 2 -index 1 $alone] 0]
puts "spare spoil: $chosen alone reaches [dict get $alone $chosen] sampled cells"

# Free the group and its nets from dont_touch, which the database enforces on removal and moves
foreach inst [dict get $members $chosen] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

# Spoil the copy
switch $spoil {
  group {
    foreach inst [dict get $members $chosen] {
      odb::dbInst_destroy $inst
    }
    puts "spare spoil: removed the [llength [dict get $members $chosen]] cells of $chosen"
  }
  move {
    # Shift the group by half the core's width, wrapped within the core
    set core [$block getCoreArea]
    set width [$core dx]
    foreach inst [dict get $members $chosen] {
      lassign [$inst getLocation] x y
      set x [expr {$x + $width / 2}]
      if {$x > [$core xMax] - [[$inst getMaster] getWidth]} {
        set x [expr {$x - $width + [[$inst getMaster] getWidth]}]
      }
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
    puts "spare spoil: moved $chosen by half the core's width"
  }
  tiehi {
    odb::dbInst_destroy [$block findInst ${chosen}_tiehi]
    puts "spare spoil: removed ${chosen}_tiehi"
  }
  default {
    error "spare spoil: no spoil named $spoil"
  }
}
write_db $spoil_dir/$design.odb
puts "spare spoil: spoiled copy in $spoil_dir"

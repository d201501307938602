# Walpolar-DFE taps and power grid

set from_stage floorplan
source flow/load.tcl
set stage pdn
file mkdir $build_dir/$stage

# Place taps and end caps, and cut the rows at the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, the M5 and M6 mesh and the M8 straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch

# Join the macro pins on M4 to the mesh
define_pdn_grid -name macros -macro -cells $macro_masters -orient $macro_orientations \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

# Build the grid
pdngen -failed_via_report $build_dir/$stage/failed_vias.txt

# Keep the mesh clear of the macros' pin edges
# A stripe within a micron of a pin edge puts its via pads beside every M4 pin stub, and the router
# then cannot leave the pins (1,300 spacing faults at two bank macros). Its vias go and the stripe is cut
# over the macro's height; the M6 mesh still joins the pieces.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set clearance [expr {round(1.0 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
    lappend bands [list [expr {$edge - $clearance}] [expr {[$box yMin] - $halo}] \
                     [expr {$edge + $clearance}] [expr {[$box yMax] + $halo}]]
  }
}
set stripes_cut 0
set vias_removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      foreach band $bands {
        lassign $band left bottom right top
        if {[$sbox xMin] >= $right || [$sbox xMax] <= $left || [$sbox yMin] >= $top || [$sbox yMax] <= $bottom} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getBottomLayer] getRoutingLevel] >= 2} {
            odb::dbSBox_destroy $sbox
            incr vias_removed
          }
        } elseif {[$sbox getTechLayer] eq $m5} {
          set shape [$sbox getWireShapeType]
          if {[$sbox yMin] < $bottom} {
            odb::dbSBox_create $swire $m5 [$sbox xMin] [$sbox yMin] [$sbox xMax] $bottom $shape
          }
          if {[$sbox yMax] > $top} {
            odb::dbSBox_create $swire $m5 [$sbox xMin] $top [$sbox xMax] [$sbox yMax] $shape
          }
          odb::dbSBox_destroy $sbox
          incr stripes_cut
        }
        break
      }
    }
  }
}
puts "pdn: $stripes_cut M5 stripes cut and $vias_removed vias removed at [llength $bands] macro pin edges"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Save the grid
write_db $build_dir/$stage/$design.odb
write_def $build_dir/$stage/$design.def
puts "pdn: checkpoint in $build_dir/$stage"
report_stage $stage 0

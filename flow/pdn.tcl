# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins. TopMetal2 stays free.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $PDN_TM1_WIDTH -pitch $PDN_TM1_PITCH -spacing $PDN_TM1_SPACING \
  -offset [expr {$PDN_TM1_PITCH / 2}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM GRIDS
# Metal5 straps cross each macro's Metal4 VDD!, VDDARRAY! and VSS! pins.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {RM_IHPSG13_.*} \
  -halo $MACRO_HALO -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $PDN_SRAM_M5_WIDTH -pitch $PDN_SRAM_M5_PITCH \
  -offset [expr {$PDN_SRAM_M5_PITCH / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# METAL5 STRAPS OVER THE ROWS
# Every ninth rail gets a Metal5 strap of its own net, so VDD and VSS straps
# alternate. A strap covers the Metal5 pads of its rail's via stacks and joins
# rail and TopMetal1 there. pdngen cannot build these: with the straps in the
# grid it drops the stacks of the rails under them, and a Metal1 to Metal5
# connect fills Metal2 to Metal4 along the whole rail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set row_pitch [expr {round([[[lindex [$block getRows] 0] getSite] getHeight])}]
set strap_rows [expr {round($PDN_M5_PITCH * $dbu / 2.0 / $row_pitch)}]
if {$strap_rows % 2 == 0 || abs($strap_rows * $row_pitch * 2 - $PDN_M5_PITCH * $dbu) > 1} {
  error "PDN_M5_PITCH must be an odd number of row pairs"
}
set rows_y0 [[$block getCoreArea] yMin]
set half_width [expr {round($PDN_M5_WIDTH * $dbu / 2.0)}]
set straps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set rails {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal1 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails $box
      }
    }
    foreach rail $rails {
      set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
      if {(($y - $rows_y0) / $row_pitch) % $strap_rows == 0} {
        odb::dbSBox_create $swire $metal5 [$rail xMin] [expr {$y - $half_width}] \
          [$rail xMax] [expr {$y + $half_width}] STRIPE
        incr straps
      }
    }
  }
}
puts "Grid: $straps Metal5 straps over the rows, every $strap_rows rails"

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
# Metal5 straps lie over the SRAMs only: over rows they block the rails' via
# stacks to TopMetal1, and the grid builder then leaves those rails open.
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

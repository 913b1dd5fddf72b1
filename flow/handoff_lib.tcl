set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set corner $::env(CORNER)

# LIBRARIES OF ONE CORNER
# The SRAMs have no -40 C view, so their -55 C view stands in at the fast corner.
set sram_views {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach cell $sram_cells {
  read_liberty -corner $corner $sram_dir/lib/${cell}_[dict get $sram_views $corner].lib
}

# DESIGN, CONSTRAINTS AND PARASITICS
# The SPEF is read after the constraints, whose set_load it would otherwise miss.
read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# MODEL
set library [file rootname [file tail $::env(LIBERTY)]]
write_timing_model -corner $corner -library_name $library $::env(LIBERTY)
puts "Timing model: $library, [llength [get_ports *]] ports"

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# LEF, unless the database already holds it
if {![info exists read_lef_views] || $read_lef_views} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach cell $sram_cells {
    read_lef $sram_dir/lef/$cell.lef
  }
}

# SLOW CORNER
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $sram_cells {
  read_liberty $sram_dir/lib/${cell}_slow_1p08V_125C.lib
}

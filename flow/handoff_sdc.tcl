set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# SLOW CORNER
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $sram_cells {
  read_liberty $sram_dir/lib/${cell}_slow_1p08V_125C.lib
}

# DESIGN AND PARASITICS
read_db $::env(DB)
read_spef $::env(SPEF)

# CONSTRAINTS OF ONE MODE
# The port budgets take their reference register from the routed clock tree,
# so the project's constraints are read with the tree marked as built.
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

write_sdc $::env(SDC)
puts "Constraints: mode $::env(MODE), [llength [all_clocks]] clocks"

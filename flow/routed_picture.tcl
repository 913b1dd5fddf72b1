set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $sram_dir/lef/$cell.lef
}
read_def $::env(DEF)

# Metal1 rails, fill and the TopMetal1 straps would hide the signal wires.
set hidden {}
foreach layer {Metal1 TopMetal1 TopMetal2} {
  lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option [list {Instances/Physical/Fill cell} false]
save_image -width 560 {*}$hidden $::env(PICTURE)

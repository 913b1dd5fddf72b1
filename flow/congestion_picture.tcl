set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $sram_dir/lef/$cell.lef
}
read_def $::env(DEF)

# Estimated routing congestion (RUDY) over the placed cells, with wires and
# straps hidden. The router's own map needs its database, which this tool
# cannot read.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]
gui::set_heatmap RUDY rebuild
save_image -width 560 {*}$hidden $::env(PICTURE)

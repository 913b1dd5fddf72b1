set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $::env(TECH_LEF)
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

# EXTRACTION
# CUT_OHMS gives each cut layer's resistance; the fixed vias keep the
# RESISTANCE of their LEF definition, so TECH_LEF must carry it too.
dict for {layer ohms} $::env(CUT_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $sram_dir/lef/$cell.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# SPARE CELLS ALONE
# Every other cell is removed and the spares are highlighted, with the
# routing layers hidden.
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } else {
    odb::dbInst_destroy $inst
  }
}
puts "Picture: $spares spare cells"
foreach row [$block getRows] { odb::dbRow_destroy $row }
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} { continue }
  lappend hidden -display_option [list Layers/[$layer getName] false]
}
select -type Inst -name spare_* -highlight 0
save_image -width 900 {*}$hidden $::env(PICTURE)

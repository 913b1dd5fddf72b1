set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $sram_dir/lef/$cell.lef
}

# CELLS OF THE START DATABASE
set handle [open $::env(START_DEF)]
set components 0
set start {}
while {[gets $handle line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start $name 1
  }
}
close $handle

read_def $::env(DEF)
set block [ord::get_db_block]

# ADDED CELLS AND THEIR WIRES
# Every other cell and wire but the macros is removed, so that the patch stands out.
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  if {[dict exists $start [$inst getName]] || [$master isFiller]} {
    odb::dbInst_destroy $inst
  } else {
    incr added
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
  set patched 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} { set patched 1; break }
  }
  if {!$patched} { odb::dbWire_destroy [$net getWire] }
}
puts "Picture: $added added cells"

set hidden {}
foreach layer {Metal1 TopMetal1 TopMetal2} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 560 {*}$hidden $::env(PICTURE)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $sram_dir/lef/$cell.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CUT RESISTANCE
# Ohms a cut, the kit's figures, which the technology LEF leaves out.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

# FILL AS GROUNDED METAL
# The extraction reads wires of nets and leaves fill out. Each fill shape
# becomes a shape of the ground net, which bounds the capacitance that the
# floating fill adds to every net from above.
set fills [$block getFills]
puts "Fill: [llength $fills] shapes in the layout"
if {$::env(GROUND_FILL)} {
  if {[llength $fills] == 0} {
    error "fill_extract: $::env(DEF) holds no fill"
  }
  set ground [$block findNet VSS]
  set wire [odb::dbSWire_create $ground ROUTED]
  set per_layer {}
  foreach fill $fills {
    set box [$fill getRect]
    set layer [$fill getTechLayer]
    odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
    dict incr per_layer [$layer getName]
  }
  dict for {layer count} $per_layer {
    puts "Fill: $count shapes on $layer grounded"
  }
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
puts "Extracted: $::env(SPEF)"

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0

# Each flop becomes its scan twin under the same name and connections, with
# its scan enable on scan_en. Scan inputs stay open until the chains are
# stitched after global placement.
foreach {plain scan} $SCAN_EQUIVALENTS {
  set scan_master [$db findMaster $scan]
  foreach cell [get_cells -quiet -filter "ref_name == $plain" *] {
    set old [sta::sta_to_db_inst $cell]
    set name [$old getName]
    set new [odb::dbInst_create $block $scan_master "${name}.scan_twin"]
    foreach iterm [$old getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        [$new findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$new findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $old
    $new rename $name
    incr swapped
  }
}
puts "Scan: $swapped flops swapped"

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
array set stdcell_view {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_view {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# ONE CORNER AND ONE MODE A SESSION
read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell_view($corner).lib
foreach cell {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${cell}_$sram_view($corner).lib
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $sram_dir/lef/$cell.lef
}
read_def $::env(DEF)

# The port budgets take their reference pins on extracted wires, so the
# parasitics are read before the constraints and again after them.
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
set ::SIGNOFF_GRADE $::env(GRADE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# FIGURES
# Worst slack, total negative slack and failing endpoints on each side, the
# worst path's ends, and the clock pins' worst slew.
set label "$::env(LABEL) $::env(MODE) $corner"
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$worst eq ""} {
    error "fill_sta: no $side path in $label"
  }
  puts [format "Timing %s %s: worst %.3f ns, total %.3f ns, %d failing, %s -> %s" $label \
    [expr {$side eq "max" ? "setup" : "hold"}] [get_property $worst slack] $total [llength $paths] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "Clock %s: worst register clock slew %.3f ns at %s" $label $worst_slew $worst_pin]

foreach check {max_slew max_capacitance max_fanout} {
  with_output_to_variable text { report_check_types -$check -violators }
  dict set misses $check [regexp -all -line {\(VIOLATED\)} $text]
  if {[dict get $misses $check]} {
    puts $text
  }
}
puts [format "Limits %s: %d slew, %d capacitance, %d fanout misses" $label \
  [dict get $misses max_slew] [dict get $misses max_capacitance] [dict get $misses max_fanout]]

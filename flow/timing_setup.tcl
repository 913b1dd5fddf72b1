set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# SLOW AND FAST CORNERS
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach cell $sram_cells {
  read_liberty -corner slow $sram_dir/lib/${cell}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${cell}_fast_1p32V_m55C.lib
}

# CONSTRAINTS
# The flow times the functional mode with scan_en left free, so that the
# shift paths along the chains get hold repair too. Sign-off fixes scan_en
# in each mode. Its setup is left out here: in shift mode it has 30 ns, and
# the functional period would only grow its buffer tree.
proc read_constraints {} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_flow_rc {slow fast}
}

# SLACK SUMMARY
proc report_stage_slacks {stage} {
  foreach {side scene} {max slow min fast max fast min slow} {
    set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0] slack]
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max 0.0 \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set total [expr {$total + [get_property $end slack]}]
      incr failing
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "Slack %s: %s %s worst %.3f ns, total %.3f ns, %d endpoints failing" \
      $stage $check $scene $worst $total $failing]
  }
}

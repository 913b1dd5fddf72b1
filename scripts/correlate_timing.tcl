set repo [file dirname [file dirname [file normalize [info script]]]]
set out $::env(OUT)
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_1p_dir [expr {[info exists ::env(SRAM_1P_DIR)] ? $::env(SRAM_1P_DIR) : "$sram_dir/lib"}]

# LIBERTY
# SESSION both loads the slow and fast corners together, as finish.tcl does;
# slow or fast loads one corner, as the sign-off does.
array set stdcell_view {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_view {slow slow_1p08V_125C fast fast_1p32V_m55C}
set session $::env(SESSION)
set corners [expr {$session eq "both" ? {slow fast} : [list $session]}]
if {$session eq "both"} {
  define_corners slow fast
}
foreach corner $corners {
  set where [expr {$session eq "both" ? [list -corner $corner] : {}}]
  read_liberty {*}$where $platform/lib/sg13g2_stdcell_$stdcell_view($corner).lib
  read_liberty {*}$where $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_view($corner).lib
  read_liberty {*}$where $sram_dir/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_$sram_view($corner).lib
  read_liberty {*}$where $sram_1p_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_view($corner).lib
}

# LAYOUT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

# PARASITICS
# One file for both corners is read once, as finish.tcl reads its SPEF.
proc read_parasitics {} {
  if {$::session ne "both"} {
    read_spef $::env(SPEF_[string toupper $::session])
  } elseif {$::env(SPEF_SLOW) eq $::env(SPEF_FAST)} {
    read_spef $::env(SPEF_SLOW)
  } else {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
  }
}

# CONSTRAINTS
# SCAN_EN free repeats read_constraints of timing_setup.tcl; held keeps the
# SDC's case analysis, as the sign-off does.
proc read_constraints {} {
  set ::SIGNOFF_MODE func
  set ::SIGNOFF_GRADE $::env(GRADE)
  read_sdc $::repo/constraints/rule_check_engine.sdc
  if {$::env(SCAN_EN) eq "free"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
  source $::platform/setRC.tcl
}

# ORDER flow reads the SDC before the SPEF, as finish.tcl does. ORDER
# signoff reads the SPEF, the SDC and the SPEF again, so that the port
# budgets' reference pins are picked on extracted wires.
set ::clock_tree_built 1
if {$::env(ORDER) eq "flow"} {
  read_constraints
  read_parasitics
} else {
  read_parasitics
  read_constraints
  read_parasitics
}
if {$::env(CHECKS) eq "signoff"} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# WORST SLACKS
proc scene {corner} {
  expr {$::session eq "both" ? [list -scenes $corner] : {}}
}
set report [open $out/slacks.txt w]
foreach {side corner} {max slow min fast max fast min slow} {
  if {$corner ni $corners} continue
  set path [lindex [find_timing_paths -path_delay $side {*}[scene $corner] -sort_by_slack] 0]
  puts $report [format "worst %s %s %.4f %s -> %s" $side $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# NAMED PATHS
set setup_ends {
  sram_input    u_connectivity_tracker.u_rl0.u_macro/A_DIN[39]
  union_find    u_connectivity_tracker.u_pt.u_macro/A_ADDR[5]
  window        u_connectivity_tracker.u_sequencer.g_window[3].stored_delta[41]$_DFF_P_/D
  resolver      u_connectivity_tracker.u_resolver.free_label[7][7]$_DFF_P_/D
  register_file u_register_file.lag_frame[31]$_DFFE_PP_/D
  input_port    u_defect_classifier.store[13].u_gate.u_cell/GATE
  output_port   scan_out[0]
  parent_read   u_connectivity_tracker.u_pt.a_read_data[7]$_DFF_P_/D
}
set hold_ends {
  scan_input    u_defect_classifier.write_select[3]$_DFFE_PP0P_/SCD
  statistics    u_connectivity_tracker.u_statistics.comp_ymax[10]$_DFF_P_/D
  sram_input    u_connectivity_tracker.u_st.u_macro/A_DIN[23]
  input_port    u_register_file.write_strobe[0]$_DFFE_PP0P_/D
  output_port   defect_data[38]
  row_buffer    u_row_buffer.g_macro[3].hold_even[29]$_DFF_P_/D
}
proc endpoint {name} {
  set pins [get_pins -quiet $name]
  expr {[llength $pins] ? $pins : [get_ports $name]}
}
foreach {side corner ends} [list max slow $setup_ends min fast $hold_ends] {
  if {$corner ni $corners} continue
  foreach {label name} $ends {
    set path [lindex [find_timing_paths -path_delay $side {*}[scene $corner] -to [endpoint $name]] 0]
    puts $report [format "path %s %s %s %.4f %s -> %s" $side $corner $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] $name]
  }
  set worst_end [lindex $ends 1]
  report_checks -path_delay $side {*}[scene $corner] -to [endpoint $worst_end] \
    -format full_clock_expanded -fields {slew cap} -digits 4 > $out/$side.rpt
}
close $report

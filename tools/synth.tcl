set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_names {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The cell library comes first, since it sets the time unit.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name $sram_names {
  read_liberty $sram_dir/lib/${name}_slow_1p08V_125C.lib
}
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach name $sram_names {
  read_lef $sram_dir/lef/$name.lef
}

# The kit's stock list, and for a build on the kit update its banned cells
# (SYNTH_DONT_USE). The instantiated clock gates stay.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
if {[info exists ::env(SYNTH_DONT_USE)]} {
  lappend dont_use {*}$::env(SYNTH_DONT_USE)
}
set_dont_use $dont_use

# REGISTERS
# Registers keep their own polarity. Those that are constant or equal from
# reset on may be dropped or merged, which the equivalence proof follows
# through the hints of the stages folder.
set_design_rules -same_polarity
set_register_policy free

# Units are kept as groups of cells for the counts, with logic still
# optimised across their borders.
set_keep_hierarchy -all -across

# SOURCES
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

# CONSTRAINTS
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay as instantiated, also one that is always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

set options {}
if {[info exists ::env(SYNTH_OPTIONS)]} {
  set options $::env(SYNTH_OPTIONS)
}
synthesize {*}$options -stages $::env(SYNTH_REPORTS)/stages

# RESULTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.rpt
report_cell_usage > $reports/cells_by_unit.rpt
report_cell_usage -flat > $reports/cells.rpt
report_checks -path_count 20 > $reports/checks.rpt
write_netlist -flat $::env(SYNTH_NETLIST)

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/timing_setup.tcl
source $flow_dir/clock_report.tcl
source $::env(ECO_KIT)

# ECO SETTINGS
set ECO_SETUP_MARGIN 0.0
set ECO_HOLD_MARGIN 0.1           ;# ns, as the frozen flow, for the SRAM input hold
set ECO_ANTENNA_ROUNDS 3          ;# antenna repairs and detailed routes at most

# The router of tools/ takes options of its own for the ECO from its file.
set eco_repair_options {}
proc read_eco_options {} {
  if {[info exists ::env(ECO_OPTIONS)] && $::env(ECO_OPTIONS) ne ""} {
    uplevel #0 [list source $::env(ECO_OPTIONS)]
  }
}

# SCALED RC
# The frozen constraints, then the kit update's wire capacitance for every
# estimate.
proc read_eco_constraints {} {
  read_constraints
  source $::ECO_SET_RC
}

proc extract_scaled {spef} {
  extract_parasitics -ext_model_file $::ECO_RCX
  write_spef $spef
  read_spef $spef
}

# LIMIT MISSES
proc report_limit_misses {stage} {
  foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable text { report_check_types -$check -violators }
    set count [regexp -all -line {\(VIOLATED\)} $text]
    dict set misses $check $count
  }
  puts [format "Limits %s: %d slew, %d capacitance, %d fanout misses" $stage \
    [dict get $misses max_slew] [dict get $misses max_capacitance] [dict get $misses max_fanout]]
}

# BANNED CELLS
proc banned_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::ECO_BANNED_KINDS $master]} {
      lappend found $inst
    }
  }
  return $found
}

proc report_banned_cells {stage} {
  set counts {delay 0 buffer1 0 inverter1 0}
  foreach inst [banned_instances] {
    dict incr counts [dict get $::ECO_BANNED_KINDS [[$inst getMaster] getName]]
  }
  puts [format "Banned %s: %d delay cells, %d drive-1 buffers, %d drive-1 inverters" $stage \
    [dict get $counts delay] [dict get $counts buffer1] [dict get $counts inverter1]]
}

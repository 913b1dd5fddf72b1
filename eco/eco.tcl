source [file join [file dirname [info script]] eco_setup.tcl]
source $flow_dir/port_buffers.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_eco_constraints
read_eco_options
set_dont_use [concat $DONT_USE_CELLS $ECO_BANNED_CELLS]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set results $::env(RESULTS)
set block [ord::get_db_block]

# FROZEN DATABASE AT THE NEW CAPACITANCE
define_process_corner -ext_model_index 0 X
extract_scaled $results/start.spef
report_stage_slacks start
report_limit_misses start
report_banned_cells start
report_cell_figures start

remove_fillers
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [[$inst getMaster] getName]
}
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# BANNED CELLS
# Each banned instance takes the allowed cell of its function with the least
# drive. Delay cells lose their delay, and hold repair below makes it good
# where it is still needed.
set db [ord::get_db]
set replaced {delay 0 buffer1 0 inverter1 0}
foreach inst [banned_instances] {
  set master [[$inst getMaster] getName]
  $inst swapMaster [$db findMaster [dict get $ECO_REPLACEMENTS $master]]
  dict incr replaced [dict get $ECO_BANNED_KINDS $master]
}
puts [format "Replaced: %d delay cells, %d drive-1 buffers, %d drive-1 inverters" \
  [dict get $replaced delay] [dict get $replaced buffer1] [dict get $replaced inverter1]]
report_stage_slacks replaced
report_limit_misses replaced

# TIMING REPAIR AT THE NEW CAPACITANCE
repair_design
report_stage_slacks design
report_limit_misses design
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN {*}$eco_repair_options
report_stage_slacks setup
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN {*}$eco_repair_options
report_stage_slacks hold
buffer_bare_ports $PORT_BUFFER
report_banned_cells repaired

# CHANGED CELLS
# Resized and new cells; every other cell is locked while they are placed.
set changed {}
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name] || [dict get $frozen $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend statuses $inst
    $inst setPlacementStatus LOCKED
  }
}
set removed 0
foreach name [dict keys $frozen] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts [format "Changed: %d cells resized or added, %d removed, %d locked" \
  [llength $changed] $removed [llength $statuses]]

# INCREMENTAL PLACEMENT
detailed_placement
foreach inst $statuses {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net on a changed cell are routed anew.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Rerouted: [dict size $nets] nets"
global_route -end_incremental -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
report_stage_slacks global

# ANTENNAS AND DETAILED ROUTING
# Rerouted long nets can break the antenna rules again, so repair and
# detailed routing repeat while violations remain.
for {set round 1} {$round <= $ECO_ANTENNA_ROUNDS} {incr round} {
  repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
  check_placement
  detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  set violations [check_antennas -report_file $results/antenna.rpt]
  puts "Antennas round $round: $violations violations"
  if {$violations == 0} {
    break
  }
}

# RESULTS
write_db $results/eco.odb
write_def $results/eco.def

# EXTRACTED TIMING
extract_scaled $results/eco.spef
report_stage_slacks route
report_limit_misses route
report_banned_cells route
report_clock_arrivals route
report_cell_figures route

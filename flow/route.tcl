set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/timing_setup.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/port_buffers.tcl

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_constraints
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set results $::env(RESULTS)

# METAL1 KEEP-OUT ALONG THE SRAM EDGES
# The kit's deck wants 0.22 um between Metal1 and a wide line over a parallel
# run of 1 um, which the router's own rules do not hold, and the SRAM edges
# are wide Metal1. A thin Metal1 blockage round each macro keeps wires off.
set block [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set keep_out [expr {round($SRAM_METAL1_KEEP_OUT * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $keep_out}]
  set y1 [expr {[$box yMin] - $keep_out}]
  set x2 [expr {[$box xMax] + $keep_out}]
  set y2 [expr {[$box yMax] + $keep_out}]
  odb::dbObstruction_create $block $metal1 $x1 $y1 $x2 [$box yMin]
  odb::dbObstruction_create $block $metal1 $x1 [$box yMax] $x2 $y2
  odb::dbObstruction_create $block $metal1 $x1 $y1 [$box xMin] $y2
  odb::dbObstruction_create $block $metal1 [$box xMax] $y1 $x2 $y2
}

# GLOBAL ROUTING
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router leaves an older report in place when it finds no congestion.
file delete -force $results/congestion.rpt
global_route -verbose -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
report_stage_slacks global

# TIMING REPAIR ON GLOBAL ROUTES
proc repair_on_global_routes {options} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::SETUP_SLACK_MARGIN {*}$options {*}$::repair_options
  repair_timing -hold -hold_margin $::HOLD_SLACK_MARGIN {*}$::repair_options
  buffer_bare_ports $::PORT_BUFFER
  detailed_placement
  global_route -end_incremental
}

repair_on_global_routes $ROUTE_REPAIR_OPTIONS
for {set round 1} {$round <= $ROUTE_REPAIR_ROUNDS} {incr round} {
  global_route -verbose -congestion_report_file $results/congestion.rpt
  estimate_parasitics -global_routing
  report_stage_slacks rerouted$round
  if {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0} {
    break
  }
  repair_on_global_routes $ROUTE_REPAIR_OPTIONS
}
if {$ROUTE_REPAIR_ROUNDS > 0 && $round > $ROUTE_REPAIR_ROUNDS} {
  global_route -verbose -congestion_report_file $results/congestion.rpt
}
estimate_parasitics -global_routing
report_stage_slacks repaired

# ANTENNAS
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
check_placement
check_antennas -report_file $results/antenna_global.rpt
estimate_parasitics -global_routing
report_clock_arrivals global
report_cell_figures global

# DETAILED ROUTING
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
check_antennas -report_file $results/antenna.rpt

# REPAIR ON EXTRACTED ROUTES
# The router of tools/ can repair a routed design on its own extraction,
# route and extract again; its hook does that where a grade asks for it.
if {$ROUTED_REPAIR && [llength [info procs repair_routed]]} {
  extract_flow_parasitics $results/detailed
  report_stage_slacks detailed
  repair_routed [flow_rc_file extract slow] $SETUP_SLACK_MARGIN $HOLD_SLACK_MARGIN
  check_antennas -report_file $results/antenna.rpt
}

# RESULTS
write_db $results/route.odb
write_def $results/route.def

# EXTRACTED TIMING
extract_flow_parasitics $results/route
report_stage_slacks route
report_clock_arrivals route
report_cell_figures route
report_check_types -max_slew -max_capacitance -max_fanout -violators

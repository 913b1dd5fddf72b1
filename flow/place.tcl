set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set read_lef_views 0
source $flow_dir/libraries.tcl

read_db $::env(FLOORPLAN_DB)
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
puts -nonewline $sdc_log
set_flow_rc
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# GLOBAL PLACEMENT
global_placement -timing_driven -density $PLACE_DENSITY
write_def $::env(RESULTS)/global.def

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl
write_def $::env(RESULTS)/stitched.def

# CONSTRAINT CHECKS
# The flow stops on a constraint that names nothing and on an endpoint that
# no constraint times. Scan inputs are open until the chains are stitched.
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    error "constraints: $line"
  }
}
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock }
puts -nonewline $setup_log
if {[string match *Warning* $setup_log]} {
  error "constraints: untimed endpoints or unclocked registers"
}

# REPAIR AND DETAILED PLACEMENT
# Port buffers come after the stitching, so that each scan output has its own.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
if {$PLACE_REPAIR_TIMING} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin 0.0
  detailed_placement
}
check_placement

# RESULTS
write_db $::env(RESULTS)/placed.odb
write_def $::env(RESULTS)/placed.def

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format end
puts [format "Placed: setup worst slack %.3f ns, TNS %.3f ns; hold worst slack %.3f ns, TNS %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $::env(RESULTS)/congestion.rpt

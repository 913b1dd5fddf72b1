source [file join [file dirname [info script]] eco_setup.tcl]

read_db $::env(START_DB)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set results $::env(RESULTS)
set block [ord::get_db_block]

# NETS THAT THE SIGN-OFF'S EXTRACTOR READS AS OPEN
# The sign-off rebuilds each net's wire from the DEF, and where a path of the
# DEF starts on a point that a later path first defines, it reads the net as
# open although its shapes touch. Such nets are routed again.
set names {}
set handle [open $::env(OPENS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^Open: (\S+)$} $line -> name]} {
    lappend names $name
  }
}
close $handle
puts "Reroute: [llength $names] nets"

if {[llength $names] > 0} {
  foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute: no net $name"
    }
    odb::dbWire_destroy [$net getWire]
    puts "Reroute: $name"
  }
  global_route -end_incremental
  detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  puts "Antennas: [check_antennas -report_file $results/antenna.rpt] violations"
}

report_cell_figures wires
write_db $results/wires.odb
write_def $results/wires.def

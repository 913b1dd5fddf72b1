set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/timing_setup.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/port_buffers.tcl

read_db $::env(PLACED_DB)
read_constraints
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN ENABLE TREE
source $flow_dir/scan_enable_tree.tcl

# SRAM CLOCK PINS
# Off the clock while the register trees are built, so that the tree
# builder does not balance them with the registers.
set sram_pins [sram_clock_pins]
foreach {name iterm} $sram_pins {
  $iterm disconnect
}

# REGISTER TREES
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -buf_list $CTS_BUFFERS {*}$cts_options

# SRAM TREE
# The SRAM clock pins get a tree of their own from a buffer at the clk port.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [$port_box xMin]
set root_y [expr {max([$port_box yMin], [$core yMin])}]
set sram_net [odb::dbNet_create $block sram_clock]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $CTS_BUFFERS end]] sram_clock_root]
$sram_root setLocation $root_x $root_y
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $clock_net
[$sram_root findITerm X] connect $sram_net
foreach {name iterm} $sram_pins {
  $iterm connect $sram_net
}
global_connect
clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size $CTS_CLUSTER_SIZE -buf_list $CTS_BUFFERS {*}$cts_options

# TRIM CHAINS
# Buffers in front of a tree's root delay all of it. One at a time, each
# chain grows while the next buffer brings its target nearer. Trees are
# timed on global routes, since routed trunks come out faster than their
# placement estimate while the chains do not.
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_arrivals trees

proc sram_advance {scene} {
  set registers [mean [dict values [register_latencies clk $scene]]]
  set pins [lmap {name iterm} [sram_clock_pins] { rise_arrival [get_pins $name] $scene }]
  return [expr {$registers - [mean $pins]}]
}

# How far the SRAM clock pins fall short of their advance, over both corners
proc sram_shortfall {} {
  mean [lmap scene {slow fast} { expr {[dict get $::SRAM_CLOCK_ADVANCE $scene] - [sram_advance $scene]} }]
}

# How far the axi_clk registers at the crossings come before the clk ones,
# over both corners
proc axi_lead {} {
  set crossing [crossing_registers]
  set leads {}
  foreach scene {slow fast} {
    foreach clock {clk axi_clk} {
      set latencies [register_latencies $clock $scene]
      set times {}
      foreach name [dict get $crossing $clock] {
        if {[dict exists $latencies $name]} {
          lappend times [dict get $latencies $name]
        }
      }
      dict set lag $clock [mean $times]
    }
    lappend leads [expr {[dict get $lag clk] - [dict get $lag axi_clk]}]
  }
  return [mean $leads]
}

# Loads of the trimmed net, the buffer's place and the measure to bring to 0
proc trim_chain {name loads_script location measure} {
  global CLOCK_TRIM_BUFFER CLOCK_TRIM_LIMIT
  set step 0.1
  set buffers {}
  set error [eval $measure]
  for {set count 0} {$count < $CLOCK_TRIM_LIMIT && $error > $step / 2.0} {incr count} {
    global_route -start_incremental
    set buffer [insert_buffer -buffer_cell $CLOCK_TRIM_BUFFER -load_pins [eval $loads_script] \
      -location $location -buffer_name ${name}_trim -net_name ${name}_trim_net]
    lappend buffers $buffer
    global_route -end_incremental
    estimate_parasitics -global_routing
    set next [eval $measure]
    set step [expr {max(0.01, $error - $next)}]
    set error $next
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  puts [format "Trim %s: %d buffers, %.3f ns left" $name $count $error]
}

proc sta_pins {iterms} {
  lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}

set location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
if {[sram_shortfall] > 0} {
  trim_chain registers {
    sta_pins [lsearch -all -inline -not [$::clock_net getITerms] [$::sram_root findITerm A]]
  } $location { sram_shortfall }
} else {
  trim_chain sram {
    sta_pins [list [$::sram_root findITerm A]]
  } $location { expr {-[sram_shortfall]} }
}

set axi_port [$block findBTerm s_axi_aclk]
set axi_box [[lindex [$axi_port getBPins] 0] getBBox]
set axi_location [list [expr {double([$axi_box xMin]) / $dbu}] [expr {double($root_y) / $dbu}]]
set axi_net [$axi_port getNet]
trim_chain axi {
  sta_pins [$::axi_net getITerms]
} $axi_location { axi_lead }

# ADVANCE BY SRAM
# Useful skew at the SRAM clock pins: a macro whose target lies below the
# tree's advance gets buffers in front of its clock pins, one net at a time.
proc trim_error {} {
  set arrivals [lmap pin $::trim_pins { rise_arrival [get_pins $pin] slow }]
  expr {$::register_mean - [mean $arrivals] - $::trim_target}
}

set register_mean [mean [dict values [register_latencies clk slow]]]
foreach {key trim_target} $SRAM_CLOCK_TARGETS {
  set nets {}
  foreach {name iterm} [sram_clock_pins] {
    if {[string match "*.$key.u_macro/*" $name]} {
      dict lappend nets [[$iterm getNet] getName] $name
    }
  }
  dict for {net trim_pins} $nets {
    set first [lindex $trim_pins 0]
    set iterm [[$block findInst [file dirname $first]] findITerm [file tail $first]]
    set pin_location [lmap value [lrange [$iterm getAvgXY] 1 2] { expr {double($value) / $dbu} }]
    trim_chain $key { get_pins $::trim_pins } $pin_location { trim_error }
  }
}

report_clock_arrivals trimmed
detailed_placement

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again first.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage_slacks tree
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN {*}$repair_options
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN {*}$repair_options
buffer_bare_ports $PORT_BUFFER
detailed_placement
check_placement

# RESULTS
write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def

estimate_parasitics -placement
report_clock_arrivals cts
report_stage_slacks cts
report_cell_figures cts
report_check_types -max_slew -max_capacitance -max_fanout -violators

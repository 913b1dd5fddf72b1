source [file join [file dirname [info script]] eco_setup.tcl]

read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints
read_eco_options
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set results $::env(RESULTS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE SETTINGS
set SPARE_PITCH 150               ;# um between group points
set SPARE_DENSE_UNITS {u_register_file u_pixel_input}
set SPARE_MACRO_CLEARANCE 15      ;# um from a macro's edge to a group point, the halo and a little
set SPARE_TIE sg13g2_tielo
set SPARE_FANOUT 8                ;# the Liberty fanout limit, for ties and clock leaves
set SPARE_LEAF_REACH 60           ;# um from a leaf's buffer, as the line time-out ECO
set SPARE_CLOCKS {clk s_axi_aclk}     ;# ports of the clocks clk and axi_clk
set SPARE_AXI_REACH 150           ;# um from a group point to an axi_clk leaf
set SPARE_PARENT_REACH 150        ;# um from a new leaf to its parent
set SPARE_AXI_EXTRA 4             ;# more flops in a group near an axi_clk leaf
set SPARE_HOLD_MARGIN 0.05        ;# ns, as the line time-out ECO
set SPARE_LIMIT_MARGIN 15         ;# percent of the slew and capacitance limits kept for fill
set SPARE_GROUP {
  sg13g2_nand2_1 3  sg13g2_a22oi_1 3  sg13g2_nor2_1 2  sg13g2_inv_2 2
  sg13g2_o21ai_1 2  sg13g2_nor2b_1 2  sg13g2_a21oi_1 2  sg13g2_and2_1 2
  sg13g2_a21o_1 2  sg13g2_nand3_1 1  sg13g2_nand4_1 1  sg13g2_nand2b_1 1
  sg13g2_xnor2_1 1  sg13g2_xor2_1 1  sg13g2_a221oi_1 1  sg13g2_nor3_1 1
  sg13g2_or2_1 1  sg13g2_and3_1 1  sg13g2_mux2_1 1  sg13g2_buf_2 1
  sg13g2_buf_4 1  sg13g2_sdfrbpq_1 2
}

# DATABASE BEFORE THE SPARES
extract_flow_parasitics $results/start
report_stage_slacks start
report_limit_misses start
report_cell_figures start

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] 1
}
remove_fillers
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# GROUP POINTS
# Points of a square grid over the core, and of a grid twice as fine over the
# register file and the pixel input, where functional changes to the block
# land, as the line time-out revision did. None lies on a macro or close
# beside it. A unit's box holds the middle 90% of its cells in each axis,
# and the fine grid reaches half a pitch beyond it.
proc unit_box {unit} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no cell of $unit"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {int(0.05 * ([llength $xs] - 1))}]
  set high [expr {int(0.95 * ([llength $xs] - 1))}]
  list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

proc inside {x y box {margin 0}} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin}
}

set core [$block getCoreArea]
set step [expr {$SPARE_PITCH * $dbu / 2}]
set clearance [expr {$SPARE_MACRO_CLEARANCE * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# A point of the fine grid beside a macro moves out of its clearance by up to
# half a step, so that channels narrower than the grid, such as the one
# between the PT SRAM and the row buffer below it, still get groups.
proc on_macro {x y} {
  foreach box $::macros {
    if {[inside $x $y $box $::clearance]} {
      return 1
    }
  }
  return 0
}

proc free_point {x y} {
  if {![on_macro $x $y]} {
    return [list $x $y]
  }
  set best ""
  foreach box $::macros {
    if {![inside $x $y $box $::clearance]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    foreach {nx ny} [list $x [expr {$y0 - $::clearance - 1}] $x [expr {$y1 + $::clearance + 1}] \
        [expr {$x0 - $::clearance - 1}] $y [expr {$x1 + $::clearance + 1}] $y] {
      set move [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$move <= $::step / 2 && ![on_macro $nx $ny] && ($best eq "" || $move < [lindex $best 2])} {
        set best [list $nx $ny $move]
      }
    }
  }
  lrange $best 0 1
}

proc crowded {point points} {
  lassign $point x y
  foreach other $points {
    lassign $other ox oy
    if {abs($ox - $x) + abs($oy - $y) < $::step / 2} {
      return 1
    }
  }
  return 0
}

set dense {}
foreach unit $SPARE_DENSE_UNITS {
  lappend dense [unit_box $unit]
}
set points {}
set dense_count 0
for {set i 0} {[$core xMin] + ($i + 1) * $step < [$core xMax]} {incr i} {
  for {set j 0} {[$core yMin] + ($j + 1) * $step < [$core yMax]} {incr j} {
    set x [expr {[$core xMin] + ($i + 1) * $step}]
    set y [expr {[$core yMin] + ($j + 1) * $step}]
    set coarse [expr {$i % 2 == 0 && $j % 2 == 0}]
    set fine 0
    foreach box $dense {
      set fine [expr {$fine || [inside $x $y $box $step]}]
    }
    if {!$coarse && !$fine} {
      continue
    }
    if {$fine} {
      set point [free_point $x $y]
    } else {
      set point [expr {[on_macro $x $y] ? "" : [list $x $y]}]
    }
    if {$point ne "" && ![crowded $point $points]} {
      lappend points $point
      incr dense_count [expr {!$coarse}]
    }
  }
}
puts "Spares: [llength $points] group points at a pitch of $SPARE_PITCH um, $dense_count of them at half pitch in $SPARE_DENSE_UNITS"

# CLOCK LEAVES OF THE DATABASE
# Leaves behind a clock gate or an inverter are not taken.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_distance {inst net} {
  lassign [center $inst] x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [center [$iterm getInst]] px py
      return [expr {abs($x - $px) + abs($y - $py)}]
    }
  }
  return -1
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc nearest_net {inst nets reach {room 1}} {
  set best ""
  set best_distance 0
  foreach net $nets {
    if {$room && [load_count $net] >= $::SPARE_FANOUT} {
      continue
    }
    set d [driver_distance $inst $net]
    if {$d < 0 || ($reach ne {} && $d > $reach)} {
      continue
    }
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# The clock port behind a net, through buffers only; a gated leaf gives "".
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] || ![dict exists $start [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![dict exists $leaves $net]} {
    set port [clock_port $net]
    if {$port in $SPARE_CLOCKS} {
      dict set leaves $net $port
    }
  }
}

proc port_leaves {port} {
  set nets {}
  dict for {net source} $::leaves {
    if {$source eq $port} {
      lappend nets $net
    }
  }
  return $nets
}

# Groups near an axi_clk leaf lie at the register file, which holds the only
# axi_clk registers: they get more flops, all but the first on axi_clk.
proc axi_group {x y} {
  foreach net [port_leaves s_axi_aclk] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [$iterm getInst]] px py
        if {abs($x - $px) + abs($y - $py) <= $::SPARE_AXI_REACH * $::dbu} {
          return 1
        }
      }
    }
  }
  return 0
}

# GROUPS
# Every input is tied low by a tie cell of the group, at most the fanout limit
# a tie; outputs stay open. The flops are thus held in reset.
set spares {}
set ties {}
set tie_nets {}
set flops {}
proc place_at {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set group 0
foreach point $points {
  lassign $point x y
  set inputs {}
  set axi [axi_group $x $y]
  foreach {kind count} $SPARE_GROUP {
    if {$axi && [string match sg13g2_sdfrbpq* $kind]} {
      incr count $SPARE_AXI_EXTRA
    }
    set master [$db findMaster $kind]
    if {$master eq "NULL"} {
      error "spares: no cell $kind in the library"
    }
    for {set i 0} {$i < $count} {incr i} {
      set name [format "spare_%03d_%s_%d" $group [string map {sg13g2_ ""} $kind] $i]
      set inst [odb::dbInst_create $block $master $name]
      place_at $inst $x $y
      lappend spares $inst
      if {[string match sg13g2_sdfrbpq* $kind]} {
        lappend flops [list $inst [expr {$axi && $i > 0 ? "s_axi_aclk" : "clk"}]]
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
          lappend inputs $iterm
        }
      }
    }
  }
  set tie_master [$db findMaster $SPARE_TIE]
  for {set i 0} {$i * $SPARE_FANOUT < [llength $inputs]} {incr i} {
    set tie [odb::dbInst_create $block $tie_master [format "spare_%03d_tie_%d" $group $i]]
    set net [odb::dbNet_create $block [format "spare_%03d_low_%d" $group $i]]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$i * $SPARE_FANOUT}] [expr {($i + 1) * $SPARE_FANOUT - 1}]] {
      $iterm connect $net
    }
    place_at $tie $x $y
    lappend ties $tie
    lappend tie_nets $net
  }
  incr group
}
puts "Spares: $group groups, [llength $spares] spare cells, [llength $ties] tie cells"

# PLACEMENT
# Every cell of the database stays where it is.
proc lock_start {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set locked [lock_start]
detailed_placement
unlock $locked
check_placement

# CLOCK PINS OF THE SPARE FLOPS
# A spare flop takes the nearest leaf of its clock within reach that has room
# under the fanout limit, else a new leaf buffer like its siblings on the
# nearest parent net with room within reach. Only the flops of its own group
# share a new leaf: a new leaf that took flops of three groups 150 um apart
# gave them 149 ps of clock slew at the typical corner, against 150.
set touched {}
set clock_buffers {}
proc new_leaf {inst port} {
  set parents {}
  foreach net [port_leaves $port] {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        dict set parents [[$driver findITerm A] getNet] [list [$driver getMaster] [dict get $::leaves $net]]
      }
    }
  }
  set parent [nearest_net $inst [dict keys $parents] [expr {$::SPARE_PARENT_REACH * $::dbu}]]
  if {$parent eq ""} {
    return ""
  }
  lassign [dict get $parents $parent] master port
  set count [llength $::clock_buffers]
  set buffer [odb::dbInst_create $::block $master "spare_clkbuf_$count"]
  set leaf [odb::dbNet_create $::block "spare_clknet_$count"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend ::clock_buffers $buffer
  dict set ::touched [$parent getName] 1
  puts [format "Clock buffer: %s on %s, %.0f um from its driver, for %s" [$buffer getName] [$parent getName] \
    [expr {[driver_distance $inst $parent] / double($::dbu)}] [$inst getName]]
  return $leaf
}

set domains {}
set unclocked 0
set group_leaves {}
foreach flop $flops {
  lassign $flop inst port
  regexp {^(spare_\d+)_} [$inst getName] -> group
  set leaf [nearest_net $inst [port_leaves $port] [expr {$SPARE_LEAF_REACH * $dbu}]]
  if {$leaf eq "" && [dict exists $group_leaves $group $port]} {
    set leaf [dict get $group_leaves $group $port]
  }
  if {$leaf eq ""} {
    set leaf [new_leaf $inst $port]
    if {$leaf ne ""} {
      dict set group_leaves $group $port $leaf
    }
  }
  if {$leaf eq ""} {
    puts "Spares: no leaf or parent of $port with room near [$inst getName], removed"
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    set spares [lsearch -all -inline -exact -not $spares $inst]
    odb::dbInst_destroy $inst
    incr unclocked
    continue
  }
  [$inst findITerm CLK] connect $leaf
  dict set touched [$leaf getName] 1
  dict incr domains $port
}
# A tie left without loads goes too.
foreach net $tie_nets {
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    set ties [lsearch -all -inline -exact -not $ties $tie]
    set tie_nets [lsearch -all -inline -exact -not $tie_nets $net]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
dict for {port count} $domains {
  puts "Spares: $count flops on $port"
}
puts "Spares: [llength $clock_buffers] new clock leaf buffers, $unclocked flops removed for want of a leaf"

if {[llength $clock_buffers] > 0} {
  set locked [lock_start]
  detailed_placement
  unlock $locked
  check_placement
}

# Repair must not size, move or remove a spare.
foreach object [concat $spares $ties $tie_nets $clock_buffers] {
  $object setDoNotTouch 1
}
# ROOM FOR THE FILL
# Fill comes later and adds capacitance that the sign-off's extraction leaves
# out, so slew and capacitance are held a margin under their limits on the
# extracted routes. With the fill taken as grounded, two long LINE_TIMEOUT
# nets to the pixel input had reached 0.31 pF against 0.30.
set present {}
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
repair_design -cap_margin $SPARE_LIMIT_MARGIN -slew_margin $SPARE_LIMIT_MARGIN
set margin_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $present [$inst getName]]} {
    lappend margin_buffers $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
puts "Limits margin: [llength $margin_buffers] cells added for $SPARE_LIMIT_MARGIN% of room under slew and capacitance limits"
if {[llength $margin_buffers] > 0} {
  set locked [lock_start]
  detailed_placement
  unlock $locked
  check_placement
}
write_db $results/placed.odb

# ROUTING
foreach net $tie_nets {
  dict set touched [$net getName] 1
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Rerouted: [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $results/congestion.rpt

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
write_db $results/routed.odb

# TIMING WITH THE SPARES
extract_flow_parasitics $results/routed
report_stage_slacks routed
report_limit_misses routed

proc limit_misses {} {
  set count 0
  foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable text { report_check_types -$check -violators }
    incr count [regexp -all -line {\(VIOLATED\)} $text]
  }
  return $count
}

# New leaves load their parents and delay the sibling leaves, which costs hold
# on paths into them; repair restores the margin of the line time-out ECO.
if {[sta::worst_slack -max] < $SETUP_SLACK_MARGIN || [sta::worst_slack -min] < $SPARE_HOLD_MARGIN || [limit_misses] > 0} {
  if {![llength [info procs repair_routed]]} {
    error "spares: timing or limits miss, and no repair on routes is available"
  }
  # The database's tie cells and their nets are held, since repair otherwise
  # splits the SRAMs' tie nets and changes the frozen clock tree.
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend held $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend held [$iterm getNet]
        }
      }
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  set locked [lock_start]
  repair_routed [flow_rc_file extract slow] $SETUP_SLACK_MARGIN $SPARE_HOLD_MARGIN
  unlock $locked
  foreach object $held {
    $object setDoNotTouch 0
  }
  check_antennas -report_file $results/antenna.rpt
}

# RESULTS
write_db $results/spares.odb
write_def $results/spares.def

set kinds {}
foreach inst [concat $spares $ties $clock_buffers] {
  dict incr kinds [[$inst getMaster] getName]
}
dict for {kind count} $kinds {
  puts "Added: $count $kind"
}
extract_flow_parasitics $results/spares
report_stage_slacks spares
report_limit_misses spares
report_banned_cells spares
report_clock_arrivals spares
report_cell_figures spares

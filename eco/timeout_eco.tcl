source [file join [file dirname [info script]] eco_setup.tcl]
source $flow_dir/port_buffers.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints
read_eco_options
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set results $::env(RESULTS)
set db [ord::get_db]
set block [ord::get_db_block]

# ECO SETTINGS
# Hold repair aims below the worst hold slack of either start (0.091 ns on
# the 133.3 MHz grade), so that it pads no path outside the patch.
set TIMEOUT_HOLD_MARGIN 0.05      ;# ns
set TIMEOUT_SETUP_KEEP 0.5        ;# ns, most of the start's setup slack that repair keeps
set TIMEOUT_FANOUT 8              ;# the Liberty fanout limit, for taps of clock, reset and scan enable
set TIMEOUT_PLACE_ROUNDS 40       ;# rounds of the mean-position estimate of new cells
set TIMEOUT_LOCAL_NET 24          ;# pins; larger nets do not pull new cells
# A clock leaf further away than this gets a new sibling at the register. A
# leaf 250 um off gave 175 ps of clock slew at the typical corner, over the
# sign-off's 150.
set TIMEOUT_LEAF_REACH 60         ;# um from the leaf's buffer

# DATABASE BEFORE THE PATCH
extract_flow_parasitics $results/start
report_stage_slacks start
report_limit_misses start

# A patched cone may load a net of the start far from its old loads and
# leave a path slower but still met. Repair therefore keeps the start's
# worst setup slack, up to TIMEOUT_SETUP_KEEP, which leaves room for the
# fill that the sign-off does not time.
set timeout_setup_margin [expr {min($TIMEOUT_SETUP_KEEP, max($SETUP_SLACK_MARGIN, [sta::worst_slack -max]))}]
puts [format "Setup margin: %.3f ns" $timeout_setup_margin]
report_banned_cells start
report_cell_figures start

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# PATCH
# The cone patch names new cells and nets, existing output pins, ports and
# constants. Each net that gains or loses a pin is routed anew.
source $::env(PATCH)
set touched {}
set created {}
set new_insts {}
set tie_count 0

# New names take the database's escapes for bus brackets.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc patch_net {ref} {
  lassign $ref kind name pin
  switch $kind {
    net {
      if {![dict exists $::created $name]} {
        dict set ::created $name [odb::dbNet_create $::block [db_name $name]]
      }
      return [dict get $::created $name]
    }
    port {
      set net [[$::block findBTerm $name] getNet]
      # An input port feeds its logic through its own buffer.
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm X]
        set net [$net getNet]
      }
      return $net
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "timeout: no instance $name in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" && $pin eq "Q_N"} {
        error "timeout: $name has no Q_N"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [db_name "timeout_${name}_$pin"]]
        $iterm connect $net
      }
      return $net
    }
  }
  error "timeout: unknown reference $ref"
}

# Constants get a tie cell of their own, as the database's other loads have.
proc connect_ref {iterm ref} {
  if {[lindex $ref 0] eq "const"} {
    incr ::tie_count
    set master [expr {[lindex $ref 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $::block [$::db findMaster $master] "timeout_tie_$::tie_count"]
    set net [odb::dbNet_create $::block "timeout_tie_net_$::tie_count"]
    [$tie findITerm [expr {[lindex $ref 1] ? "L_HI" : "L_LO"}]] connect $net
    lappend ::new_insts $tie
  } else {
    set net [patch_net $ref]
  }
  $iterm connect $net
  touch $net
}

# New registers first, since the cones read their outputs. They are the
# scan flops of the database; clock, reset, scan enable and chain follow
# once they are placed.
set new_registers {}
foreach entry $timeout_registers {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster [dict get $SCAN_EQUIVALENTS $master]] [db_name $name]]
  lappend new_insts $inst
  lappend new_registers $inst
  dict set register_pins [$inst getName] $pins
}

foreach entry $timeout_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  lappend new_insts $inst
  foreach {pin ref} $pins {
    connect_ref [$inst findITerm $pin] $ref
  }
}

foreach inst $new_registers {
  dict for {pin ref} [dict get $register_pins [$inst getName]] {
    if {$pin ne "CLK" && ($pin ne "RESET_B" || [lindex $ref 0] eq "const")} {
      connect_ref [$inst findITerm $pin] $ref
    }
  }
}

# Changed inputs leave their old nets for the new cones.
set loose {}
foreach entry $timeout_endpoints {
  if {[lindex $entry 0] eq "pin"} {
    lassign $entry kind name pin ref
    set iterm [[$block findInst $name] findITerm $pin]
  } else {
    lassign $entry kind name ref
    set net [[$block findBTerm $name] getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "timeout: output $name has no port buffer to take the new cone"
    }
    set iterm [$driver findITerm A]
  }
  set old [$iterm getNet]
  touch $old
  lappend loose [$old getName]
  $iterm disconnect
  connect_ref $iterm $ref
}

# REMOVED REGISTERS
# A register that the new netlist drops leaves its scan chain joined
# around it.
proc scan_only {net} {
  if {[llength [$net getBTerms]] > 0} {
    return [string match scan_out* [[lindex [$net getBTerms] 0] getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [scan_only [[$inst findITerm X] getNet]]} {
      continue
    }
    return 0
  }
  return 1
}

set removed_registers 0
foreach name $timeout_removed {
  set inst [$block findInst $name]
  set q [[$inst findITerm Q] getNet]
  if {$q ne "NULL" && ![scan_only $q]} {
    puts "Kept: $name still has loads"
    continue
  }
  set scan_in [[$inst findITerm SCD] getNet]
  if {$q ne "NULL"} {
    foreach iterm [$q getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $scan_in
      }
    }
    foreach bterm [$q getBTerms] {
      $bterm disconnect
      $bterm connect $scan_in
    }
    touch $q
  }
  touch $scan_in
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
      lappend loose [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  incr removed_registers
}

# DEAD LOGIC
# Gates whose outputs no longer reach a load go, and so do the antenna
# diodes on their nets.
proc sweepable {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![regexp {sg13g2_(s?dfr|dl[hl]|s?lgcp|antenna|fill|decap)} [$master getName]]}
}

set swept 0
while {[llength $loose] > 0} {
  set net [$block findNet [lindex $loose end]]
  set loose [lrange $loose 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match *antenna* [[$inst getMaster] getName]]} {
      lappend diodes $inst
    } else {
      incr loads
    }
  }
  if {$loads > 0 || ($driver ne "" && ![sweepable $driver])} {
    continue
  }
  foreach diode $diodes {
    odb::dbInst_destroy $diode
  }
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && $input ne $net && ![$input isSpecial]} {
        touch $input
        lappend loose [$input getName]
      }
    }
    odb::dbInst_destroy $driver
    incr swept
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts [format "Patch: %d cells and %d registers added, %d ties, %d endpoints rewired, %d registers and %d gates removed" \
  [llength $timeout_cells] [llength $timeout_registers] $tie_count [llength $timeout_endpoints] $removed_registers $swept]

# FIRST PLACES OF NEW CELLS
# Each new cell goes to the mean place of the cells that it shares small
# nets with, repeated until the new cells settle among themselves.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set neighbours {}
foreach inst $new_insts {
  set near {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $TIMEOUT_LOCAL_NET} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend near [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend near $bterm
    }
  }
  dict set neighbours $inst $near
}
# A new cell of a unit is also drawn to the middle of that unit's cells,
# with the weight of all its nets together. Without that pull the pixel
# input's time-out copy settled halfway to the register file that feeds it,
# and the frame mark's wire to the copy's enables cost the frame counter's
# path as much as the copy held in the register file had. The unit is the
# innermost instance, since the tracker's middle lies far from the
# statistics queue that the row-limit patch changes.
set unit_pattern {^((?:u_[a-z0-9_]+\.)*u_[a-z0-9_]+)\.}
set unit_sums {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [regexp $unit_pattern [$inst getName] -> unit]} {
    lassign [center $inst] x y
    if {![dict exists $unit_sums $unit]} {
      dict set unit_sums $unit {0 0 0}
    }
    lassign [dict get $unit_sums $unit] sx sy count
    dict set unit_sums $unit [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
  }
}
set unit_centers {}
dict for {unit sums} $unit_sums {
  lassign $sums sx sy count
  dict set unit_centers $unit [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

set places {}
for {set round 0} {$round < $TIMEOUT_PLACE_ROUNDS} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach other [dict get $neighbours $inst] {
      if {[string match *dbBTerm* $other]} {
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[dict exists $places $other]} {
        lassign [dict get $places $other] x y
        lappend xs $x
        lappend ys $y
      } elseif {[$other getPlacementStatus] ne "NONE" && [$other getPlacementStatus] ne "UNPLACED"} {
        lassign [center $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0 && [regexp $unit_pattern [$inst getName] -> unit] && [dict exists $unit_centers $unit]} {
      lassign [dict get $unit_centers $unit] x y
      set count [llength $xs]
      lappend xs {*}[lrepeat $count $x]
      lappend ys {*}[lrepeat $count $y]
    }
    if {[llength $xs] > 0} {
      dict set places $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_insts {
  if {![dict exists $places $inst]} {
    dict set places $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# INCREMENTAL PLACEMENT
# Every cell of the start stays where it is; only new cells move to legal
# sites. Clock, reset, scan enable and chain are chosen from the legal
# places, since legalization can move a new cell far in a crowded region.
proc lock_start {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name] && [$inst getPlacementStatus] eq "PLACED"} {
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

buffer_bare_ports $PORT_BUFFER
set locked [lock_start]
detailed_placement
unlock $locked
check_placement

# CLOCK, RESET AND SCAN ENABLE TAPS
# A new register takes the nearest net of the buffer tree behind its clock,
# reset or scan enable that has room under the fanout limit.
proc distance {inst net} {
  lassign [center $inst] x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [center [$iterm getInst]] px py
      return [expr {abs($x - $px) + abs($y - $py)}]
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}
}

# Nets of the buffer tree behind a root that carry it upright; repair has
# put inverter pairs into some trees.
proc tree_nets {root} {
  set queue [list [list $root 0]]
  set nets {}
  for {set i 0} {$i < [llength $queue]} {incr i} {
    lassign [lindex $queue $i] net inverted
    if {!$inverted} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
        set output [[$inst findITerm [expr {[string match *_inv_* $master] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {[string match *_inv_* $master] ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return $nets
}

proc nearest_tap {inst nets {sinks_only 0} {reach {}}} {
  set best ""
  set best_distance 0
  foreach net $nets {
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
        if {[string match sg13g2_sdfrbpq* [[[$iterm getInst] getMaster] getName]]} {
          incr sinks
        }
      }
    }
    if {$loads >= $::TIMEOUT_FANOUT || ($sinks_only && $sinks == 0)} {
      continue
    }
    set d [distance $inst $net]
    if {$reach ne {} && $d > $reach} {
      continue
    }
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "" && $reach eq {}} {
    error "timeout: no tap with room for [$inst getName]"
  }
  return $best
}

# A new leaf: a buffer like its siblings on the nearest parent net of the
# clock's leaves that has room, placed at the register.
set clock_buffers {}
proc new_leaf {inst leaves} {
  set parents {}
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        dict set parents [[$driver findITerm A] getNet] [$driver getMaster]
      }
    }
  }
  set parent [nearest_tap $inst [dict keys $parents]]
  set count [llength $::clock_buffers]
  set buffer [odb::dbInst_create $::block [dict get $parents $parent] "clkbuf_timeout_$count"]
  set leaf [odb::dbNet_create $::block "clknet_timeout_$count"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend ::clock_buffers $buffer
  lappend ::new_insts $buffer
  touch $parent
  puts "Clock buffer: [$buffer getName] on [$parent getName] for [$inst getName]"
  return $leaf
}

# The clock source of a net: its port, or the clock gate in front of it.
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] || [lsearch -exact $new_registers $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves $net]} {
    dict set leaves $net [clock_source $net]
  }
}

set scan_enable_nets [tree_nets [$block findNet scan_en]]
foreach inst $new_registers {
  set pins [dict get $register_pins [$inst getName]]
  lassign [dict get $pins CLK] kind source pin
  set candidates {}
  dict for {net net_source} $leaves {
    if {$net_source eq $source} {
      lappend candidates $net
    }
  }
  set clock [nearest_tap $inst $candidates 1 [expr {$TIMEOUT_LEAF_REACH * [$block getDbUnitsPerMicron]}]]
  if {$clock eq ""} {
    set clock [new_leaf $inst $candidates]
    dict set leaves $clock $source
  }
  [$inst findITerm CLK] connect $clock
  touch $clock

  set reset [dict get $pins RESET_B]
  if {[lindex $reset 0] ne "const"} {
    set tap [nearest_tap $inst [tree_nets [patch_net $reset]]]
    [$inst findITerm RESET_B] connect $tap
    touch $tap
  }

  set scan_enable [nearest_tap $inst $scan_enable_nets]
  [$inst findITerm SCE] connect $scan_enable
  touch $scan_enable
}

# SCAN CHAINS
# A new register goes into a chain of its clock's domain just ahead of the
# nearest flop there.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set domains {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] ne "NULL"} {
    dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}
foreach inst $new_registers {
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  set next ""
  foreach flop [dict get $domains $domain] {
    lassign [center $flop] x y
    lassign [center $inst] nx ny
    set d [expr {abs($x - $nx) + abs($y - $ny)}]
    if {$next eq "" || $d < $best} {
      set next $flop
      set best $d
    }
  }
  set scan_in [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_in
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block "scan_chain_[$inst getName]"]
    [$inst findITerm Q] connect $q
  }
  [$next findITerm SCD] connect $q
  touch $scan_in
  touch $q
  dict lappend domains $domain $inst
  puts "Scan: [$inst getName] ahead of [$next getName] ($domain)"
}

# Each chain is followed from its scan input through buffers and inverters
# to its scan output, and its length goes to the log for the scan shift check.
proc chain_loads {net} {
  set flops {}
  set ends {}
  set queue [list $net]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set net [lindex $queue $i]
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set output [[$inst findITerm [expr {[string match *_inv_* $master] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  list $flops $ends
}

proc report_chains {} {
  for {set i 0} {$i < $::SCAN_CHAINS} {incr i} {
    set net [[$::block findBTerm "scan_in\[$i\]"] getNet]
    set chain {}
    while 1 {
      lassign [chain_loads $net] flops ends
      if {[llength $flops] == 0} {
        break
      }
      if {[llength $flops] > 1} {
        error "timeout: chain $i forks after [llength $chain] flops"
      }
      set flop [lindex $flops 0]
      lappend chain $flop
      set net [[$flop findITerm Q] getNet]
    }
    if {"scan_out\[$i\]" ni $ends} {
      error "timeout: chain $i does not end at scan_out\[$i\]"
    }
    puts "Scan: chain $i holds [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  }
}
report_chains

# New clock buffers are legalized like the other new cells.
if {[llength $clock_buffers] > 0} {
  set locked [lock_start]
  detailed_placement
  unlock $locked
  check_placement
}
write_db $results/placed.odb

# ROUTING OF THE CHANGED NETS
proc reroute {} {
  set count 0
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts "Rerouted: [reroute] nets"
global_route -end_incremental -congestion_report_file $results/congestion.rpt

proc route_with_antennas {results} {
  for {set round 1} {$round <= $::ECO_ANTENNA_ROUNDS} {incr round} {
    repair_antennas $::ANTENNA_DIODE -ratio_margin $::ANTENNA_MARGIN
    check_placement
    detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $::MIN_ROUTING_LAYER \
      -top_routing_layer $::MAX_ROUTING_LAYER -verbose 1
    set violations [check_antennas -report_file $results/antenna.rpt]
    puts "Antennas round $round: $violations violations"
    if {$violations == 0} {
      break
    }
  }
}
route_with_antennas $results
write_db $results/routed.odb

# TIMING OF THE PATCH AS ROUTED
extract_flow_parasitics $results/patched
report_stage_slacks patched
report_limit_misses patched

# REPAIR ON EXTRACTED ROUTES
# The router of tools/ repairs what the patch broke on its own extraction at
# the slow corner's rules of the kit update, and routes its changes.
# New loads on nets of the database can break the fanout limit, so limit
# misses count as well as slack.
proc limit_misses {} {
  set count 0
  foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable text { report_check_types -$check -violators }
    incr count [regexp -all -line {\(VIOLATED\)} $text]
  }
  return $count
}

set misses [expr {[sta::worst_slack -max] < $timeout_setup_margin || [sta::worst_slack -min] < 0.0 || [limit_misses] > 0}]
if {$misses} {
  if {![llength [info procs repair_routed]]} {
    error "timeout: the patch misses timing or limits, and no repair on routes is available"
  }
  # The database's tie cells and their nets are kept out of the repair,
  # which otherwise moved an SRAM's BIST clock tie to a new cell.
  set ties {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend ties $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend ties [$iterm getNet]
        }
      }
    }
  }
  foreach object $ties {
    $object setDoNotTouch 1
  }
  set locked [lock_start]
  repair_routed [flow_rc_file extract slow] $timeout_setup_margin $TIMEOUT_HOLD_MARGIN
  unlock $locked
  foreach object $ties {
    $object setDoNotTouch 0
  }
  check_antennas -report_file $results/antenna.rpt
}

# RESULTS
write_db $results/eco.odb
write_def $results/eco.def

# CHANGES
set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
    puts "Moved: $name"
  }
}
set removed {}
foreach name [dict keys $start] {
  if {![dict exists $present $name] && ![string match *fill* [lindex [dict get $start $name] 0]]} {
    lappend removed $name
  }
}
foreach name $removed {
  puts "Removed: $name"
}
foreach inst $new_registers {
  puts "Register: [$inst getName]"
}
puts [format "Changed: %d cells added, %d removed, %d resized, %d moved" $added [llength $removed] $resized $moved]

# EXTRACTED TIMING
extract_flow_parasitics $results/eco
report_stage_slacks route
report_limit_misses route
report_banned_cells route
report_clock_arrivals route
report_cell_figures route

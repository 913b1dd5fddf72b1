set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_net [[$block findBTerm scan_en] getNet]

# LOADS
# Placement leaves scan_en on a chain of drive-1 cells up to 25 deep to
# every scan flop and clock gate. The loads go back onto the port and the
# chain is removed. Each load must see scan_en upright.
set loads {}
set chain {}
set queue [list [list $scan_net 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *_buf_* $master] || [string match *_inv_* $master]} {
      lappend chain $inst
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend queue [list [$pin getNet] [expr {[string match *_inv_* $master] ? !$inverted : $inverted}]]
        }
      }
    } elseif {$inverted} {
      error "scan_en reaches [$inst getName] inverted"
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_net
}
foreach inst $chain {
  set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]} }]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
}

# TREE
# Loads are cut in two across their longer side, at a multiple of
# SCAN_TREE_FANOUT, until each group is that size or less, and each group
# gets a buffer at its centre. The buffers are grouped the same way, level
# by level, up to the port.
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set cut [expr {($groups + 1) / 2 * $size}]
  concat [split_groups [lrange $sorted 0 $cut-1] $size] [split_groups [lrange $sorted $cut end] $size]
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

set items [lmap iterm $loads { pin_location $iterm }]
set level 0
set count 0
while {[llength $items] > $SCAN_TREE_FANOUT} {
  set master [$db findMaster [lindex $SCAN_TREE_BUFFERS [expr {min($level, [llength $SCAN_TREE_BUFFERS] - 1)}]]]
  set next {}
  foreach group [split_groups $items $SCAN_TREE_FANOUT] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$count]
    set net [odb::dbNet_create $block scan_enable_${level}_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_net
    lappend next [list $x $y [$buffer findITerm A]]
    incr count
  }
  set items $next
  incr level
}
global_connect
puts "Scan enable: [llength $loads] loads, [llength $chain] cells removed, $count buffers in $level levels"

# REPAIR
# Slew repair on the new tree, without the drive-1 cells that the kit
# update bans.
detailed_placement
estimate_parasitics -placement
set_dont_use $SCAN_TREE_DONT_USE
repair_design
unset_dont_use $SCAN_TREE_DONT_USE
set_dont_use $DONT_USE_CELLS
detailed_placement

read_db $::env(ROUTED_DB)
set results $::env(RESULTS)
set design $::env(DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# FILL SETTINGS
set FILL_RULES [expr {[info exists ::env(FILL_RULES)] ? $::env(FILL_RULES) : [file join [file dirname [info script]] fill_rules.json]}]
set FILL_LAYERS {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set FILL_CLOCK_KEEPOUT 2.0        ;# um round every clock wire and via, on its own layer
set FILL_BIN 20.0                 ;# um, bins of the clock keep-out search

# START
# The stage fills a routed database once, with its filler cells placed.
if {[llength [$block getFills]] > 0} {
  error "fill: $::env(ROUTED_DB) already holds [llength [$block getFills]] fill shapes"
}
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
if {$fillers == 0} {
  error "fill: $::env(ROUTED_DB) has no filler cells"
}

# CLOCK KEEP-OUT
# density_fill keeps one distance to every net, and it passes over
# obstructions. The clock wires and vias therefore get a temporary special
# net whose shapes reach the keep-out less the rule's distance to wires, and
# any fill shape still nearer than the keep-out is removed after the fill.
set channel [open $FILL_RULES]
set rules_text [read $channel]
close $channel
set grow [expr {round($FILL_CLOCK_KEEPOUT * $dbu)}]
set keepout_net [odb::dbNet_create $block fill_clock_keepout]
$keepout_net setSpecial
set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
foreach layer $FILL_LAYERS {
  set pattern "\"$layer\":\[^\}\]*\\{\[^\}\]*\"space_to_non_fill\":\\s*(\[0-9.\]+)\\s*\\}"
  if {![regexp $pattern $rules_text -> distance]} {
    error "fill: no distance to wires for $layer in $FILL_RULES"
  }
  dict set steer $layer [expr {max(0, $grow - round($distance * $dbu))}]
}

set bin [expr {round($FILL_BIN * $dbu)}]
set bins {}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  incr clock_nets
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    foreach layer $layers {
      set name [$layer getName]
      if {$name ni $FILL_LAYERS} {
        continue
      }
      set margin [dict get $steer $name]
      odb::dbSBox_create $keepout_wire $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] NONE
      set x0 [expr {[$shape xMin] - $grow}]
      set y0 [expr {[$shape yMin] - $grow}]
      set x1 [expr {[$shape xMax] + $grow}]
      set y1 [expr {[$shape yMax] + $grow}]
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          dict lappend bins "$name $i $j" [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
}

# METAL FILL
# density_fill fills the core and keeps its distances from every wire, pin
# and obstruction of a master. TopMetal2 has no entry in the rules, since it
# belongs to the chip.
density_fill -rules $FILL_RULES
odb::dbNet_destroy $keepout_net
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] ni $FILL_LAYERS} {
    error "fill: a fill shape on [[$fill getTechLayer] getName]"
  }
}

set removed {}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  set x0 [$rect xMin]
  set y0 [$rect yMin]
  set x1 [$rect xMax]
  set y1 [$rect yMax]
  set near 0
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin && !$near} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin && !$near} {incr j} {
      if {![dict exists $bins "$layer $i $j"]} {
        continue
      }
      foreach box [dict get $bins "$layer $i $j"] {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
          set near 1
          break
        }
      }
    }
  }
  if {$near} {
    dict incr removed $layer
    odb::dbFill_destroy $fill
  }
}

# FILL BY LAYER
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
foreach layer $FILL_LAYERS {
  dict set count $layer 0
  dict set area $layer 0.0
  dict set sizes $layer {}
}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  dict incr count $layer
  dict set area $layer [expr {[dict get $area $layer] + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
  set size [format "%gx%g" [expr {[$rect dx] / double($dbu)}] [expr {[$rect dy] / double($dbu)}]]
  dict set sizes $layer [lsort -unique [concat [dict get $sizes $layer] $size]]
}
puts [format "Fill keep-out: %d clock nets, %.1f um" $clock_nets $FILL_CLOCK_KEEPOUT]
foreach layer $FILL_LAYERS {
  set cut [expr {[dict exists $removed $layer] ? [dict get $removed $layer] : 0}]
  puts [format "Fill %s: %d shapes, %.0f um2, %.2f%% of the die, %d removed at clock nets, sizes %s" $layer \
    [dict get $count $layer] [dict get $area $layer] [expr {100 * [dict get $area $layer] / $die_area}] $cut \
    [join [dict get $sizes $layer] " "]]
}

# RESULTS
write_db $results/$design.odb
write_def $results/$design.def

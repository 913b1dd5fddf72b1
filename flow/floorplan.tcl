set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
set_flow_rc
set_dont_use $DONT_USE_CELLS

# CORE SIZE
# The cell area counts every flop at the size of its scan twin, since the
# swap below comes after the outline is fixed.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $SCAN_EQUIVALENTS [$master getName]]} {
    set master [$db findMaster [dict get $SCAN_EQUIVALENTS [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  if {[$lib findSite $PLACE_SITE] ne "NULL"} {
    set site [$lib findSite $PLACE_SITE]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set core_height [expr {sqrt($core_area / $CORE_ASPECT_RATIO)}]
set core_width [expr {$core_area / $core_height}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
puts [format "Floorplan: the cells and macros ask for a core of %.2f x %.2f um" $core_width $core_height]
set core_width $CORE_WIDTH
set core_height $CORE_HEIGHT
set margin_x [expr {ceil($CORE_MARGIN / $site_width) * $site_width}]
set margin_y [expr {ceil($CORE_MARGIN / $row_height) * $row_height}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 on the cells' grid of 0.48 by 0.42 um.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# MACROS
proc macro_named {master pattern} {
  set found [get_cells -filter "ref_name == $master" $pattern]
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [get_full_name $found]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set row_sram RM_IHPSG13_2P_512x32_c2_bm_bist
set list_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set parent_sram RM_IHPSG13_2P_512x16_c2_bm_bist
lassign [master_size $row_sram] row_width row_height_sram
lassign [master_size $list_sram] list_width list_height
lassign [master_size $parent_sram] parent_width parent_height

# Row-buffer strips: RB0 to RB2 along the north edge with their pins facing
# south, RB3 to RB5 along the south edge with their pins facing north.
for {set i 0} {$i < 3} {incr i} {
  set x [expr {$core_x0 + $i * ($row_width + $STRIP_GAP)}]
  place_macro -macro_name [macro_named $row_sram *u_rb$i.*] \
    -location [list $x [expr {$core_y1 - $row_height_sram}]] -orientation R0
  place_macro -macro_name [macro_named $row_sram *u_rb[expr {$i + 3}].*] \
    -location [list $x $core_y0] -orientation MX
}
set rb5_east [expr {$core_x0 + 3 * $row_width + 2 * $STRIP_GAP}]

# Tracker stack in the east half of the middle band, from the south:
# PT (pins north), ST (pins south) facing it, RL1 (pins north) back to back
# with ST, RL0 (pins south) facing RL1. The spare height goes to the four
# channels in front of pin edges.
set band_y0 [expr {$core_y0 + $row_height_sram}]
set band_y1 [expr {$core_y1 - $row_height_sram}]
set stack_height [expr {$parent_height + 3 * $list_height + $STACK_GAP}]
set channel [expr {($band_y1 - $band_y0 - $stack_height) / 4.0}]
if {$channel < $MACRO_CHANNEL} {
  error [format "macro channels of %.1f um are under %.1f um" $channel $MACRO_CHANNEL]
}
set stack_x [expr {$core_x1 - $EAST_CHANNEL - $list_width}]

set y [expr {$band_y0 + $channel}]
place_macro -macro_name [macro_named $parent_sram *u_pt.*] \
  -location [list [expr {$stack_x + ($list_width - $parent_width) / 2.0}] $y] -orientation MX
set y [expr {$y + $parent_height + $channel}]
place_macro -macro_name [macro_named $list_sram *u_st.*] -location [list $stack_x $y] -orientation R0
set y [expr {$y + $list_height + $STACK_GAP}]
place_macro -macro_name [macro_named $list_sram *u_rl1.*] -location [list $stack_x $y] -orientation MX
set y [expr {$y + $list_height + $channel}]
place_macro -macro_name [macro_named $list_sram *u_rl0.*] -location [list $stack_x $y] -orientation R0
puts [format "Floorplan: macro channels %.1f um" $channel]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS
cut_rows -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# SCAN FLOPS
# Before the power grid, as the kit requires.
source $flow_dir/scan_swap.tcl

# POWER GRID
source $flow_dir/pdn.tcl

# PINS
# A faster grade keeps every pin of the 117.6 MHz floorplan, in place and
# order, so that it takes the same place in the chip.
proc place_reference_pins {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins: no PINS section in $path"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach entry [split $section ";"] {
    if {![regexp -- {- (\S+) .*?\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \).*?\+ PLACED \( (\S+) (\S+) \)} $entry \
           -> name layer x1 y1 x2 y2 x y]} {
      continue
    }
    if {$name in {VDD VSS}} {
      continue
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
    incr count
  }
  set ports [llength [lsearch -all -inline -not -regexp [lmap port [get_ports *] { get_full_name $port }] {^(VDD|VSS)$}]]
  if {$count != $ports} {
    error "pins: $count placed from $path, the design has $ports ports"
  }
  puts "Pins: $count placed as in $path"
}

set ports_west [get_ports {pix_in_*}]
set ports_east [get_ports {pix_out_* defect_*}]
set ports_south [get_ports {s_axi_* irq clk rst_n test_mode scan_en scan_in* scan_out*}]
set die_x1 [expr {$core_x1 + $margin_x}]
set south_x0 [expr {$rb5_east + $SOUTH_PIN_CLEARANCE}]
# West pins face the middle band, not the backs of RB0 and RB3.
set_io_pin_constraint -pin_names $ports_west \
  -region left:[expr {$band_y0 + $MACRO_CHANNEL}]-[expr {$band_y1 - $MACRO_CHANNEL}]
set_io_pin_constraint -pin_names $ports_east -region right:*
set_io_pin_constraint -pin_names $ports_south -region bottom:$south_x0-[expr {$die_x1 - $MACRO_CHANNEL}]
if {[info exists ::env(PIN_REFERENCE)] && $::env(PIN_REFERENCE) ne ""} {
  place_reference_pins $::env(PIN_REFERENCE)
} else {
  place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance $MACRO_CHANNEL
}

# SUPPLY CHECK
# Every supply shape, the SRAMs' pins included, must reach the grid.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# RESULTS
write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
report_design_area

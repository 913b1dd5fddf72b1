# CLOCK ARRIVALS
# Latency of a rising edge at a pin, midway between early and late, for the
# clock that reaches it; empty where none does.
proc rise_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Register clock pins of a clock with their latency; macros and clock gates
# are no leaves.
proc register_latencies {clock scene} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set time [rise_arrival $pin $scene]
    if {$time ne ""} {
      dict set found [get_full_name [$pin instance]] $time
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# SRAM clock pins, as {instance/pin iterm}
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins "[$inst getName]/$name" $iterm
      }
    }
  }
  return $pins
}

# Registers at the crossings between clk and axi_clk, by clock
proc crossing_registers {} {
  set found {clk {} axi_clk {}}
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                   -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
      set start [get_property $end startpoint]
      set stop [get_property $end endpoint]
      # Ports timed on either clock start or end paths too; they are no registers.
      if {![string match */* [get_full_name $start]] || ![string match */* [get_full_name $stop]]} continue
      dict lappend found $from [get_full_name [$start instance]]
      dict lappend found $to [get_full_name [$stop instance]]
    }
  }
  return [dict map {clock names} $found { lsort -unique $names }]
}

proc report_clock_arrivals {stage} {
  set crossing [crossing_registers]
  foreach scene {slow fast} {
    # Trees
    foreach clock {clk axi_clk} {
      set latencies [register_latencies $clock $scene]
      set times [dict values $latencies]
      dict set means $clock [mean $times]
      puts [format "Clock %s %s %s: %d registers, insertion %.3f ns mean, %.3f to %.3f ns, skew %.3f ns" \
        $stage $clock $scene [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
      set cross {}
      foreach name [dict get $crossing $clock] {
        if {[dict exists $latencies $name]} {
          lappend cross [dict get $latencies $name]
        }
      }
      dict set crossing_means $clock [expr {[llength $cross] ? [mean $cross] : 0.0}]
      dict set crossing_counts $clock [llength $cross]
    }

    # Crossings
    puts [format "Crossing %s %s: %d clk registers at %.3f ns, %d axi_clk registers at %.3f ns, axi_clk %+.3f ns" \
      $stage $scene [dict get $crossing_counts clk] [dict get $crossing_means clk] \
      [dict get $crossing_counts axi_clk] [dict get $crossing_means axi_clk] \
      [expr {[dict get $crossing_means axi_clk] - [dict get $crossing_means clk]}]]

    # SRAM advance over the mean clk register leaf
    set advances {}
    foreach {name iterm} [sram_clock_pins] {
      set time [rise_arrival [get_pins $name] $scene]
      set advance [expr {[dict get $means clk] - $time}]
      lappend advances $advance
      puts [format "SRAM %s %s %s: arrival %.3f ns, advance %.3f ns" $stage $name $scene $time $advance]
    }
    if {[llength $advances]} {
      set inputs [get_pins -of_objects [get_cells [lsort -unique [lmap {name iterm} [sram_clock_pins] { file dirname $name }]]] \
        -filter "direction == input"]
      set hold [lindex [find_timing_paths -path_delay min -scenes $scene -to $inputs -sort_by_slack] 0]
      set setup [lindex [find_timing_paths -path_delay max -scenes $scene -to $inputs -sort_by_slack] 0]
      puts [format "SRAM %s %s: advance %.3f to %.3f ns over %d clock pins; inputs worst hold %.3f ns, setup %.3f ns" \
        $stage $scene [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances] [llength $advances] \
        [get_property $hold slack] [get_property $setup slack]]
    }
  }
}

# UTILIZATION AND CELLS
# Utilization counts core cells and macros over the core; fill is left out.
# Delay cells and drive-1 buffers and inverters are counted apart.
proc report_cell_figures {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set counts {delay 0 buffer1 0 inverter1 0 fill 0 antenna 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      dict incr counts fill
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    switch -glob $name {
      *dlygate* { dict incr counts delay }
      *_buf_1 { dict incr counts buffer1 }
      *_inv_1 { dict incr counts inverter1 }
      *antenna* { dict incr counts antenna }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "Cells %s: %d cells, %.0f um2; macros %.0f um2; core %.0f um2; utilization %.1f%%" \
    $stage $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts [format "Cells %s: %d delay cells, %d drive-1 buffers, %d drive-1 inverters, %d antenna diodes, %d fillers" \
    $stage [dict get $counts delay] [dict get $counts buffer1] [dict get $counts inverter1] \
    [dict get $counts antenna] [dict get $counts fill]]
}

# SAVED DATABASE
# With CLOCK_REPORT_DB set, the script reports on that database alone, with
# the SPEF beside it where there is one.
if {[info exists ::env(CLOCK_REPORT_DB)]} {
  source [file dirname [info script]]/settings.tcl
  source [file dirname [info script]]/timing_setup.tcl
  read_db $::env(CLOCK_REPORT_DB)
  set ::clock_tree_built 1
  read_constraints
  set spef [file rootname $::env(CLOCK_REPORT_DB)]
  if {[file exists $spef.spef]} {
    read_spef $spef.spef
  } elseif {[file exists ${spef}_slow.spef] && [file exists ${spef}_fast.spef]} {
    read_spef -corner slow ${spef}_slow.spef
    read_spef -corner fast ${spef}_fast.spef
  } else {
    estimate_parasitics -placement
  }
  set stage [file tail [file rootname $::env(CLOCK_REPORT_DB)]]
  report_clock_arrivals $stage
  report_cell_figures $stage
}

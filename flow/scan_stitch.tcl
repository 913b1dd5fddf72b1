set block [ord::get_db_block]

# The port behind a clock net, through clock gates and buffers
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

# Flops in the order of a north-then-south pass over their box. Each half
# is cut into strips of sqrt(3 * area / count), which keeps the mean step
# short, and the chain snakes west and east through the strips.
proc snake {flops direction} {
  if {[llength $flops] == 0} {
    return {}
  }
  set xs [lmap flop $flops { lindex [$flop getLocation] 0 }]
  set ys [lmap flop $flops { lindex [$flop getLocation] 1 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strip [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $flops])))}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set items {}
  foreach flop $flops x $xs y $ys {
    set band [expr {($y - $y0) / $strip}]
    lappend items [list $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  set items [lsort -integer -index 1 $items]
  set items [lsort -integer -$direction -index 0 $items]
  return [lmap item $items { lindex $item 2 }]
}

proc chain_order {flops} {
  set xs [lsort -integer [lmap flop $flops { lindex [$flop getLocation] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex [$flop getLocation] 0] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  return [concat [snake $west increasing] [snake $east decreasing]]
}

# FLOPS BY CLOCK
set core_flops {}
set axi_flops {}
set clock_ports {}
foreach scan [dict values $SCAN_EQUIVALENTS] {
  foreach cell [get_cells -quiet -filter "ref_name == $scan" *] {
    set flop [sta::sta_to_db_inst $cell]
    set net [[$flop findITerm CLK] getNet]
    if {![dict exists $clock_ports $net]} {
      dict set clock_ports $net [clock_port $net]
    }
    switch [dict get $clock_ports $net] {
      clk { lappend core_flops $flop }
      s_axi_aclk { lappend axi_flops $flop }
      default { error "scan: [$flop getName] has no clock port" }
    }
  }
}

# CHAINS
# Chains 0 to 6 take the clk flops in seven west-to-east bands of equal
# count, chain 7 the axi_clk flops. Each chain runs north through the west
# half of its band and back south through the east half, so that both ends
# lie near the south edge, where the scan ports are.
set core_flops [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $core_flops]
set core_chains [expr {$SCAN_CHAINS - 1}]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set chains {}
for {set i 0} {$i < $core_chains} {incr i} {
  lappend chains [chain_order [lrange $core_flops [expr {$i * $per_chain}] [expr {($i + 1) * $per_chain - 1}]]]
}
lappend chains [chain_order $axi_flops]

# A chain must not end on the first stage of a reset synchronizer.
set first_stages [lmap cell [get_cells *_reset_sync.first_stage*] { sta::sta_to_db_inst $cell }]
for {set i 0} {$i < $SCAN_CHAINS} {incr i} {
  set chain [lindex $chains $i]
  if {[lindex $chain end] in $first_stages} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    lset chains $i $chain
  }
}

# STITCHING
for {set i 0} {$i < $SCAN_CHAINS} {incr i} {
  set chain [lindex $chains $i]
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set net [$scan_in getNet]
  foreach flop $chain {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${i}_[$flop getName]"]
      $q connect $net
    }
  }

  # The scan output leaves its tie cell for the chain's last flop.
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "Scan: chain $i holds [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

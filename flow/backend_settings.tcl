# CLOCK TREE
set CTS_BUFFERS {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_CLUSTER_SIZE 8            ;# the Liberty fanout limit binds the tree too
set PORT_BUFFER sg13g2_buf_4      ;# a port's own buffer where repair left a load on the port
set SRAM_METAL1_KEEP_OUT 0.5      ;# um of Metal1 blockage outside every SRAM edge
set CTS_BUF_DISTANCE 200          ;# um between buffers of a trunk
# ns, SRAM clock pins ahead of the register leaves. The fast corner's figure
# keeps the hold margin at the SRAM inputs without repair.
set SRAM_CLOCK_ADVANCE {slow 0.95 fast 0.42}
# The 133.3 MHz grade sets the tree for the row buffers' reads, whose
# clock-to-output alone (6.95 ns slow) nearly fills the period, and gives
# each tracker SRAM less, since the union-find loop and the resolver's writes
# end at their inputs. Targets are ns at the slow corner.
set SRAM_CLOCK_TARGETS {}
if {$FLOW_GRADE ne "117m"} {
  set SRAM_CLOCK_ADVANCE {slow 1.20 fast 0.53}
  set SRAM_CLOCK_TARGETS {u_pt 0.45 u_rl0 0.70 u_rl1 0.70 u_st 0.75 u_rb1 0.90 u_rb2 1.00 u_rb0 1.10 u_rb5 1.10}
}
set CLOCK_TRIM_BUFFER sg13g2_buf_4
set CLOCK_TRIM_LIMIT 24           ;# most buffers in one trim chain

# SCAN ENABLE TREE
set SCAN_TREE_FANOUT 8            ;# the Liberty fanout limit
set SCAN_TREE_BUFFERS {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}  ;# by level from the loads
set SCAN_TREE_DONT_USE {sg13g2_buf_1 sg13g2_inv_1}

# TIMING REPAIR
set SETUP_SLACK_MARGIN 0.0
set HOLD_SLACK_MARGIN 0.1         ;# ns, for the SRAM input hold

# The incremental global router reroutes no net whose buffer a repair took
# out, so repair on global routes can leave long nets that only detailed
# routing shows. From the 133.3 MHz grade on, each round is read again on
# routes made anew, and repaired again where it misses. The 117.6 MHz grade
# keeps its single round, as signed off.
set ROUTE_REPAIR_ROUNDS [expr {$FLOW_GRADE eq "117m" ? 0 : 3}]

# Where the repair on global routes takes out a buffer chain, the weak gate
# left in front of a long net is estimated as if its net were short, and
# misses by up to 1.6 ns once routed. The 133.3 MHz grade keeps its buffers
# there.
# The 133.3 MHz grade also repairs its last misses on the extracted routes.
set ROUTED_REPAIR [expr {$FLOW_GRADE ne "117m"}]

set ROUTE_REPAIR_OPTIONS [expr {$FLOW_GRADE eq "117m" ? {} : {-skip_buffer_removal}}]

# GLOBAL ROUTING
# Larger cuts left overflow at the probe array, the densest logic.
set ROUTING_LAYER_ADJUSTMENTS {Metal1 0.3 Metal2 0.15 Metal3 0.15 Metal4 0.1 Metal5 0.1}

# ANTENNAS AND FILL
set ANTENNA_DIODE sg13g2_antennanp
set ANTENNA_MARGIN 10             ;# percent below the antenna ratio limits
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ROUTER OPTIONS
# OpenROAD's tree builder needs a trunk distance on this kit. The router of
# tools/ takes options of its own from its file, in place of these.
set cts_options [list -distance_between_buffers $CTS_BUF_DISTANCE]
set repair_options {}
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
  source $::env(PNR_OPTIONS)
}

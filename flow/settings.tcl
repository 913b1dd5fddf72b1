# FLOORPLAN
set CORE_UTILIZATION 52           ;# percent: cells, scan flops included, and macros over the core
set CORE_ASPECT_RATIO 1.6         ;# core width over height, long side west to east
set CORE_MARGIN 10                ;# um between die and core on every side

# The outline is frozen with the RTL: 670,795 um2 of cells after scan swap and
# 1,442,690 um2 of macros at 52% and 1.6:1 gave these sizes.
set CORE_WIDTH 2550.24            ;# um
set CORE_HEIGHT 1595.16           ;# um
set PLACE_SITE CoreSite
set MACRO_HALO 10                 ;# um keep-out round every macro
set MACRO_CHANNEL 40              ;# um, least channel in front of a macro's pin edge
set STRIP_GAP 20                  ;# um between macros of one row-buffer strip
set STACK_GAP 10                  ;# um between the backs of RL1 and ST
set EAST_CHANNEL 80               ;# um between the tracker stack and the east core edge
set SOUTH_PIN_CLEARANCE 40        ;# um between RB5 and the first south pin

# SCAN
set SCAN_CHAINS 8                 ;# chains 0 to 6 on clk, chain 7 on axi_clk
set SCAN_EQUIVALENTS {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# PINS
set IO_PLACER_H Metal3
set IO_PLACER_V Metal2

# POWER GRID
set PDN_RAIL_WIDTH 0.44           ;# um, Metal1 rails
set PDN_TM1_WIDTH 2.2             ;# um, TopMetal1 straps, the block's supply pins
set PDN_TM1_PITCH 30.24           ;# um, one VDD and one VSS strap a pitch
set PDN_TM1_SPACING 5.0           ;# um between the VDD and VSS strap of a pair
set PDN_M5_WIDTH 1.0              ;# um, Metal5 straps over the rows
set PDN_M5_PITCH 68.04            ;# um, one VDD and one VSS strap, 9 rows apart
set PDN_SRAM_M5_WIDTH 2.0         ;# um, Metal5 straps over each SRAM
set PDN_SRAM_M5_PITCH 15.12

# PLACEMENT
# The ceiling is the mean density of the rows between the strips (0.77 mm2
# of placed cells and 0.12 mm2 for growth over 2.29 mm2), so that the logic
# spreads over the band. At 0.60 it packed into half of the band, and the
# probe array's wiring reached the router's capacity.
set PLACE_DENSITY 0.40

# The 133.3 MHz grade also repairs setup on the placement, so that its placed
# timing is read after repair. The 117.6 MHz grade keeps its placement as
# signed off.
set FLOW_GRADE [expr {[info exists ::env(SIGNOFF_GRADE)] ? $::env(SIGNOFF_GRADE) : "117m"}]
set PLACE_REPAIR_TIMING [expr {$FLOW_GRADE ne "117m"}]
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ROUTING
set MIN_ROUTING_LAYER Metal1
set MAX_ROUTING_LAYER Metal5

# KIT
source [file join [file dirname [info script]] parasitics.tcl]

# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# SPEED GRADE
# 117m: the core at 117.6 MHz (releases 1.0 to 1.2); 133m: the core at
# 133.3 MHz. The AXI4-Lite clock is the core's divided by two in both.
if {[info exists ::SIGNOFF_GRADE]} {
  set grade $::SIGNOFF_GRADE
} elseif {[info exists ::env(SIGNOFF_GRADE)]} {
  set grade $::env(SIGNOFF_GRADE)
} else {
  set grade 117m
}

if {$mode eq "shift"} {
  set clk_period 40.0
  set axi_period 40.0
} elseif {$grade eq "133m"} {
  set clk_period 7.50
  set axi_period 15.0
} elseif {$grade eq "117m"} {
  set clk_period 8.50
  set axi_period 17.0
} else {
  error "unknown speed grade $grade"
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
if {$mode eq "shift"} {
  # Shift mode: synchronizers bypassed, chains shifting
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode: resets through the synchronizers
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: every flop takes its data input
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

set pixel_inputs [get_ports {pix_in_*}]
set east_inputs [get_ports defect_ready]
set east_outputs [get_ports {pix_out_* defect_data* defect_valid}]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set axi_scan_inputs [get_ports {scan_in[7]}]
set axi_scan_outputs [get_ports {scan_out[7]}]
set test_inputs [get_ports {test_mode scan_en}]

# Every port has 10 ns in shift mode.
# Ports without an interface budget take 3.4 ns in and 3.8 ns out.
if {$mode eq "shift"} {
  set in_delay 10.0
  set out_delay 10.0
  set east_delay 10.0
  set axi_delay 10.0
} else {
  set in_delay 3.4
  set out_delay 3.8
  set east_delay 3.8
  set axi_delay 9.3
}

# Pixel input, west edge
set_input_delay {*}$clk_outside -max $in_delay $pixel_inputs
set_input_delay {*}$clk_outside -min 0.0 $pixel_inputs

# Pixel output and defect records, east edge
set_input_delay {*}$clk_outside -max $east_delay $east_inputs
set_input_delay {*}$clk_outside -min 0.0 $east_inputs
set_output_delay {*}$clk_outside -max $east_delay $east_outputs
set_output_delay {*}$clk_outside -min 0.0 $east_outputs

# AXI4-Lite and interrupt, south edge
set_input_delay {*}$axi_outside -max $axi_delay $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_delay $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan chains 0 to 6 on clk, chain 7 on axi_clk
set_input_delay {*}$clk_outside -max $in_delay $core_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$clk_outside -max $out_delay $core_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_outside -max $axi_delay $axi_scan_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_scan_inputs
set_output_delay {*}$axi_outside -max $axi_delay $axi_scan_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_scan_outputs

# Test controls
set_input_delay {*}$clk_outside -max $in_delay $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs

# RESETS
# Each reset port is timed from its own clock like the other ports, and its
# assertion is bounded below.
set_input_delay {*}$clk_outside -max $in_delay [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max $axi_delay [get_ports s_axi_aresetn]
set_input_delay {*}$axi_outside -min 0.0 [get_ports s_axi_aresetn]

# rst_n is asynchronous to clk and enters through the core reset synchronizer,
# whose release is timed on clk; its assertion is bounded to one clk period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# No hold check on the asynchronous assertion of rst_n, as stated above.
set_false_path -hold -from [get_ports rst_n]

# s_axi_aresetn is asynchronous to axi_clk and enters through the AXI reset
# synchronizer; its assertion is bounded to one axi_clk period.
set_max_delay -ignore_clock_latency -from [get_ports s_axi_aresetn] $axi_period
# No hold check on the asynchronous assertion of s_axi_aresetn, as stated above.
set_false_path -hold -from [get_ports s_axi_aresetn]

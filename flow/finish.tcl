set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/timing_setup.tcl
source $flow_dir/clock_report.tcl

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_constraints
set results $::env(RESULTS)
set design $::env(DESIGN)

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $FILL_CELLS
global_connect
check_placement

# RESULTS
write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells $FILL_CELLS $results/$design.v

# EXTRACTED TIMING
extract_flow_parasitics $results/$design
report_stage_slacks final
report_clock_arrivals final
report_cell_figures final

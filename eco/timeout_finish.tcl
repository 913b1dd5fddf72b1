source [file join [file dirname [info script]] eco_setup.tcl]

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_constraints
set results $::env(RESULTS)
set design $::env(DESIGN)

# FILL
filler_placement $FILL_CELLS
global_connect
check_placement

# RESULTS
write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells $FILL_CELLS $results/$design.v

# EXTRACTED TIMING AT THE UPDATED CAPACITANCE
extract_flow_parasitics $results/$design
report_stage_slacks final
report_limit_misses final
report_banned_cells final
report_clock_arrivals final
report_cell_figures final

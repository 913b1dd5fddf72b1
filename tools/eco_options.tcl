# ECO REPAIRS
# laypnr keeps the frozen logic with -keep_logic: no pin swaps, no rebuilt
# cones, no inverters dropped. Its repairs move no cell but the ones they
# change, and place nothing again behind the clock tree.
set_opt_config -keep_logic 1
set eco_repair_options {-skip_cell_moves -skip_placing_again}

# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it;
# 0.2 ns keeps the port registers inside sign-off's 300 ps window. It needs
# no trunk distance, which made its trunks 30 levels deep here.
set cts_options {-max_skew 0.2}

# REPAIR ON EXTRACTED ROUTES
# laypnr repairs a routed design on its own extraction at the slow corner's
# rules, routes the changes, extracts again and takes back a round that
# loses. The flow extracts each corner on its own afterwards.
proc repair_routed {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it;
# 0.2 ns keeps the port registers inside sign-off's 300 ps window. It needs
# no trunk distance, which made its trunks 30 levels deep here.
set cts_options {-max_skew 0.2}

# Clock tree settings

# Bound the skew, because without a limit the tree builder skews register clocks on purpose
# for setup, and the spread it leaves grows once the macros hang on the tree
set ::clock_tree_options {-max_skew 20}

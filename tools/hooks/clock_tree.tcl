# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# and -max_skew 0 asks for no skew on purpose and keeps repair_timing off
# the tree.
set clock_tree_options [list -max_skew $max_skew]

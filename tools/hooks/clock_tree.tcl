# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
set clock_tree_options [list -max_skew $max_skew]

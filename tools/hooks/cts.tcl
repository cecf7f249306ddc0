# Clock tree options of the place-and-route tool

# Bound the skew that the tree builder may spend on timing
set clock_tree_options [list -max_skew $clock_max_skew]

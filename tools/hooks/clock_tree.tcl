# Tree options of the placer beyond OpenROAD's own. Unbounded, its tree builder spends skew on
# timing and clocked the top's SRAMs up to 50 ps before the registers, so the skew is bounded.
set clock_tree_options [list -max_skew $clock_skew]

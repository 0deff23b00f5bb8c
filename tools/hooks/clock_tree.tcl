# Tree options of the placer beyond OpenROAD's own. Unbounded, its tree builder spends skew on
# timing and clocked the top's SRAMs up to 50 ps before the registers, so the skew is bounded.
set clock_tree_options [list -max_skew $clock_skew]
# Latencies that the script sets on clock pins are built as skew and then removed.
if {[info exists pin_latencies] && $pin_latencies} {
  lappend clock_tree_options -latency_as_skew
}

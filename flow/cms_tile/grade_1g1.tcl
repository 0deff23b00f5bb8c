# 1.1 GHz grade of the tile

# Outline
# The height is release 1.2's: one more step of rows would put the upper tile row into the top's
# keep-out halo. The width is the most that the die ceiling of 2,625 um2 allows, 756 sites.
set outline_rows 228
set outline_sites 756

# Routing
# After routing, repair and the views read the wires as sign-off extracts them: the router's own
# extraction put the tile 6 ps behind sign-off at SS.
set signoff_extraction 1

# Scan chains
# The accumulators load on a block's first beat and hold no known value after reset until then, so
# none ends a chain: the chain's scan_out would stay unknown after reset (own four-state check).
set scan_end_avoid {{g_slot\[*\].u_*.sum\[*}}

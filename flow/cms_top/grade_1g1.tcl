# 1.1 GHz grade of the top

# Outline and pins of release 1.2, so that either grade drops into the same place
set outline_rows 774
set outline_sites 4944
set reference_pins build/flow/cms_top/9_final.def

# Spare cells
# The wider tiles narrow the SRAM channel by 0.49 um, so a group that does not fit there in three
# rows takes a fourth.
set spare_plan_options --narrow

# Routing
# After routing, repair and the views read the wires as sign-off extracts them: the router's own
# extraction put the top 4 ps behind sign-off at SS, and 2 ps ahead of it in hold at FF.
set signoff_extraction 1

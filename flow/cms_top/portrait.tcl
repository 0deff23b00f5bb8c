# Portrait derivative of the top: settings that differ from the product's

# Floorplan
# Height over width, and the spares of the amended plan (scripts/spare_plan.py --plan portrait)
set outline_ratio 1.3
set spare_area 170.0

# Tiles stand in two columns of four facing the replay spine: the west column mirrored (pins
# east), the east column as built (pins west). Tile 2k is in row k of the west column and tile
# 2k + 1 in row k of the east column, so each stub feeds the two tiles of one row.
set tile_rows 4
set tile_orientations {MY R0}
set tile_channel_max 10.0
# The one spine parts the two columns, and every channel between tile rows is plain.
set tile_spines {1}
set tile_bands {}

# Least corridor between the keep-out halo and the east column, and the SRAM stacks east of it
set corridor 6.0
set sram_gap 1.08
set sram_side east
# The spine holds the whole halo, with a corridor on each side
set halo_corridors {west east}

# Interfaces by edge, and where along it their pins may go
set interface_edges {ld_* bottom res_* top cfg_* left}
set control_edge bottom
# Outline and signal pins of release 1.4's top, the pins placed with the cells instead of by them
set outline_rows 998
set outline_sites 3849
set pin_table flow/cms_top/pins_release_1_4.txt

# Spare plan
# Stage regions in um, fixed here because only registers keep their stage's names once the logic
# moves: the residual stage fills the SRAM channel between the stacks' pin edges, and the replay's
# registers lay, in the first placement, from the gather root south of the keep-out across the east
# column to the residual stack's pin edge. Only free rows in a region take spares.
set spare_plan_options {--plan portrait --stage residual 165.814 50.784 191.666 219.840 --stage replay 85.0 120.0 191.666 200.0}

# Reports
set port_groups {load ld_* result res_* register cfg_*}

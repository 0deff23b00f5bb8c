# Top power grid: rails and M5 straps below, a mesh on M8 and M9 that is the supply pins
source flow/cms_top/setup.tcl
source flow/common/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell area and mesh
# The mesh pitch of 10.8 um gives each tile six or more stacks per net from M8; at 21.6 um the
# ground of the south-west tile dropped 2.1% at sign-off.
# Via stacks from M5 to M8, and vias from M8 to M9, get a wider cut pitch than pdngen's,
# which breaks the cut spacing of V6 and above. The stacks keep their M6 and M7 landings at
# minimum width, or a landing under a 1.6 um strap breaks the 640 nm width limit of M6.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114} -min_width_layers {M6 M7}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: their M5 supply straps meet the M8 mesh through stacks
define_pdn_grid -name tiles -macro -cells cms_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.114 0.114} -min_width_layers {M6 M7}

# SRAMs: M5 straps over their M4 supply pins
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.114 0.114} -min_width_layers {M6 M7}

pdngen

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

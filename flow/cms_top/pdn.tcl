# Top power grid: rails, and straps on every layer from M5 to M9, whose top two are the supply pins
source flow/cms_top/setup.tcl
source flow/common/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell area and mesh
# Every layer from M5 up carries straps, so each via joins two straps of full width. Stacks
# from M5 straight to M8 had to land on M6 and M7 at minimum width (the 640 nm width limit of
# M6), and their single cuts dropped 2.2% under the tiles at sign-off.
# M6 to M7 vias get a cut pitch of 78 nm and those above 114 nm, wider than the grid
# generator's own, which breaks the cut spacing of V6 and above.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M6 -width 0.576 -spacing 0.6 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.6 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
# Straps beside the keep-out
# The rows are cut at the halo, so a row's rails there are fed only from the next M5 strap
# away from it. With the M5 pitch of 10.8 um that left 7.8 um of rail beside the halo's east
# edge, under the stub registers and a clock buffer, and sign-off found the top's worst drop
# there (2.07% on VDD). A strap pair runs along each side of the halo, outside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo ""
foreach blockage [$block getBlockages] {
  set halo [[$blockage getBBox] xMin]
  set halo_right [[$blockage getBBox] xMax]
}
if {$halo eq ""} {
  error "No placement blockage over the keep-out halo"
}
set core_left [[$block getCoreArea] xMin]
set pair [expr {0.12 + 0.072 + 0.12}]
set beside 0.144
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -number_of_straps 2 \
  -offset [expr {($halo - $core_left) / double($dbu) - $beside - $pair}] \
  -pitch [expr {($halo_right - $halo) / double($dbu) + 2 * $beside + $pair}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: their M5 supply straps meet the M6 straps that cross them
define_pdn_grid -name tiles -macro -cells cms_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs: M5 straps over their M4 supply pins, joined to the M6 straps above
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# Tile power grid: M1 and M2 rails, M5 straps that are the supply pins
source flow/cms_tile/setup.tcl

source flow/common/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

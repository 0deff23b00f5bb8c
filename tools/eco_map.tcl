# Mapping of an ECO's new logic onto the spare cells' masters: gatesyn tools/eco_map.tcl LOGIC NETLIST MASTERS
lassign $argv logic netlist masters
set platform $::env(PLATFORM_DIR)/lib/NLDM

# Spares are LVT, at the slow corner
read_liberty [list \
  $platform/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $platform/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $platform/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $platform/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]
set_dont_use *
unset_dont_use [split $masters ,]
set_thread_count 1

read_rtl -top eco_logic $logic
link_design eco_logic
synthesize -effort high
write_netlist -noattr $netlist
report_cell_usage

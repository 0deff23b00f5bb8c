# Synthesis of one level: gatesyn tools/synth.tcl TOP NETLIST REPORTS THREADS BLACKBOX [modules]
lassign $argv top netlist reports threads blackbox hierarchy
set platform $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $reports

# Libraries, slow corner
# LVT comes first, so flops, clock buffers and ties are LVT.
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
if {$top eq "cms_top"} {
  read_liberty $platform/fakeram_256x128.lib
}

# DFFHQx4 has no scan twin, and scan flops come in at layout.
set_dont_use {*DFFHQx4_* *DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL* DLL*}
set_thread_count $threads

# Registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set sources $::env(RTL_FILES)
if {$blackbox ne ""} {
  read_rtl -top $top -blackbox $blackbox {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

# A second build that keeps every module only counts cells by module
if {$hierarchy eq "modules"} {
  set_keep_hierarchy -all
}
link_design $top
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# Inner stages for the equivalence check
if {$hierarchy eq "modules"} {
  synthesize -effort medium
} else {
  set stages [file dirname $netlist]/stages
  file delete -force $stages
  synthesize -effort medium -stages $stages
}

# Reports
if {$hierarchy eq "modules"} {
  report_cell_usage > $reports/modules.rpt
} else {
  write_netlist $netlist
  report_cell_usage > $reports/cells.rpt
  report_design_area > $reports/area.rpt
  report_checks -path_count 5 > $reports/timing.rpt
  report_wns > $reports/wns.rpt
  report_tns >> $reports/wns.rpt
}

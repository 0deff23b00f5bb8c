# Extraction of a routed DEF as sign-off extracts it: OpenRCX with the platform's rules and the
# platform's via resistances (EXTRACT_LEVEL, EXTRACT_DEF, EXTRACT_SPEF, EXTRACT_TILE_LEF)
set platform $::env(PLATFORM_DIR)
source flow/common/lef.tcl
if {$::env(EXTRACT_LEVEL) eq "cms_top"} {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $::env(EXTRACT_TILE_LEF)
}
read_def $::env(EXTRACT_DEF)

# Via resistances of the platform's RC settings, given there in kilohms a cut
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kilohms}]
  }
}
close $settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# Extraction of a routed DEF in a session of OpenRCX, read back at every corner of this session.
# The router's own extraction read 8% more capacitance a net than sign-off's on the same DEF and
# rules, which put the tile 6 ps and the top 4 ps behind sign-off at SS (runs/grade_1_3.rst).
proc read_signoff_extraction {def spef} {
  set ::env(EXTRACT_LEVEL) $::env(FLOW_LEVEL)
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  if {[info exists ::tile_views]} {
    set ::env(EXTRACT_TILE_LEF) $::tile_views/cms_tile.lef
  }
  exec {*}$::env(FLOW_EXTRACT) flow/common/extract.tcl >& [file rootname $spef].extract.log
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

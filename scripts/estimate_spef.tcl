# Estimated parasitics of a placed level, a stand-in until extracted SPEF comes from the routed layout
set liberty $::env(FLAT_LIBERTY)
set corner $::env(FLAT_CORNER)
foreach vt {LVT RVT SLVT} {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $liberty/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_db $::env(FLAT_INPUT)

# The platform has one set of wire values, so both corners get the same estimate.
source $::env(FLAT_PLATFORM)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_OUTPUT)

# Standard-cell Liberty, all three thresholds, for each corner of the session
set platform $::env(PLATFORM_DIR)
if {![info exists corners]} {
  set corners SS
}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach kind {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*] 0]
    }
  }
}

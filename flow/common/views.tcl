# Standard-cell Liberty of one corner, all three thresholds
set platform /opt/orfs/flow/platforms/asap7
if {![info exists corner]} {
  set corner SS
}
foreach vt {LVT RVT SLVT} {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}

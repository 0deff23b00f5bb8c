# Every second net of a SPEF file loses its parasitics
/^\*D_NET / { net++; skip = net % 2 == 0 }
!skip { print }
/^\*END/ { skip = 0 }

# Mask 1's m*d^2 accumulator cells take names that the tile netlist does not have
s/g_slot\\\[1\\\]\\\.u_md2\\\.sum/g_slot\\[1\\].u_md2\\.stale/g

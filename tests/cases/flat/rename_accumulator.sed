# Mask 1's m*d^2 accumulator register loses its name in the tile netlist
s/g_slot\[1\]\.u_md2\.sum\[/g_slot[1].u_md2.total[/g

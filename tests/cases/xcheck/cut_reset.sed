# Tile netlist whose reset input reaches no cell
s/(rst_n)/(1'b1)/g

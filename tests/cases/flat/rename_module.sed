# The tile netlist defines a module of another name, so the top's cms_tile instances stay unbound
s/^module cms_tile /module cms_tile_renamed /

# A top SDC that derates the cells of one tile instance a second time (1.05 squared)
$a\
set_timing_derate -early 0.9025 -cell_delay [get_cells u_tile4/*]\
set_timing_derate -late 1.1025 -cell_delay [get_cells u_tile4/*]

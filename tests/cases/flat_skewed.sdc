# tile 3's clock cells 50% slow, keeping the 5% spread around them
set_timing_derate -clock -cell_delay -early 1.45 [get_cells u_tile3/*]
set_timing_derate -clock -cell_delay -late 1.55 [get_cells u_tile3/*]

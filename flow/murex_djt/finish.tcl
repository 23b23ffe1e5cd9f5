# tiles from their own layout, after the ECO
# The track buffer macro has an abstract and no layout, so its cell stays empty in the stream.
lappend stream_lefs {*}$macro_lefs
lappend stream_gds $::env(TILE_GDS)
set ::env(GDS_ALLOW_EMPTY) $sram_cell

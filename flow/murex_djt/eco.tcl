# The delay cells on a branch of the scan enable tree change the wire that its other SE pins see, which took
# their hold in shift down by up to 10 ps after routing. The enable has nanoseconds of setup to spare, so its
# pins are mended to a wider margin.
set eco_enable_margin 16

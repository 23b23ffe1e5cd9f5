# The delay cells on a branch of the scan enable tree change the wire that its other SE pins see, which took
# their hold in shift down by up to 10 ps after routing. Shift has nanoseconds of setup to spare, so its hold is
# mended to a wider margin.
set eco_mode_margins {shift 16}

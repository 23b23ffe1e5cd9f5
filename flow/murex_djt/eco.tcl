# The delay cells on a branch of the scan enable tree change the wire that its other SE pins see, which took
# their hold in shift down by up to 13.3 ps after routing. The enable has nanoseconds of setup to spare, so its
# pins are mended to a wider margin.
set eco_enable_margin 16

# The ring chain's lockup latch stands at scan_out[4] on the west edge, 68 um from its leaf buffer of cfg_clk, and
# its clock slew read 69 ps at TT against 60 (run r23). It gets a clock buffer of its own halfway.
proc level_edits {} {
    set pin [get_pins scan_lockup_scan_out_4/CLK]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -location {35.0 197.0} -buffer_name lockup_scan_out_4_clock_buffer -net_name lockup_scan_out_4_clock
    set net [get_nets -of_objects $pin]
    [[ord::get_db_block] findNet [get_full_name $net]] setSigType CLOCK
    puts "lockup clock buffer on [get_full_name $net]"
}

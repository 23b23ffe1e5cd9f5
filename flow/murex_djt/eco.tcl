# The delay cells on a branch of the scan enable tree change the wire that its other SE pins see, which took
# their hold in shift down by up to 13.3 ps after routing. The enable has nanoseconds of setup to spare, so its
# pins are mended to a wider margin.
set eco_enable_margin 16

# The ring chain's lockup latch stands at scan_out[4] on the west edge, 68 um from its leaf buffer of cfg_clk, and
# its clock slew read 69 ps at TT against 60 (run r23). It gets a clock buffer of its own halfway.
#
# The clock tree pads the lockup latches into tile 0 to the west arm's mean rising-edge arrival at FF, from the
# placement estimate. They act on the falling edge. After routing, at SS, they were the top's four earliest
# registers (524.5 to 529.8 ps against 534.3 ps for the next), and the spread over all registers was 101.1 ps
# (run r23). Their hold at D has 51.8 ps or more in shift at FF, so they get a third pad buffer of the tree's
# size, ahead of their own buffer.
proc level_edits {} {
    set block [ord::get_db_block]
    set pin [get_pins scan_lockup_scan_out_4/CLK]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -location {35.0 197.0} -buffer_name lockup_scan_out_4_clock_buffer -net_name lockup_scan_out_4_clock
    set net [get_nets -of_objects $pin]
    [$block findNet [get_full_name $net]] setSigType CLOCK
    puts "lockup clock buffer on [get_full_name $net]"

    set pin [get_pins clock_lockup_buffer/A]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -location {82.5 96.0} -buffer_name clock_lockup_pad_2_buffer -net_name clock_lockup_pad_2
    set net [get_nets -of_objects $pin]
    [$block findNet [get_full_name $net]] setSigType CLOCK
    puts "lockup pad buffer on [get_full_name $net]"
}

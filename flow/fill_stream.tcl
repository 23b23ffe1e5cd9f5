# fill after routing
# Decap cells carry M1 shapes that can break spacing to the routed wires, so only plain fillers go in.
proc fill_routed {} {
    set fillers {}
    foreach vt $::vt_flavours {
        lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fillers
    check_placement -verbose

    # supplies of the fillers
    global_connect
}

# GDS of a stage with the level's additions to the stream, such as the layouts and abstracts of macros
# The level's script reads the level's settings and extends the global lists, so it is sourced at global level.
proc stream_stage {stage} {
    set ::stream_lefs {}
    set ::stream_gds {}
    set additions $::env(FLOW_DIR)/$::env(LEVEL)/finish.tcl
    if {[file exists $additions]} {
        uplevel #0 [list source $additions]
    }
    stream_layout $stage $::stream_lefs $::stream_gds
}

# Extraction with the kit's rules and via resistances. The kit's RC script sets V1 to V8 in the database and
# leaves V9 at zero, so all are set here as sign-off sets them.
proc extract_wires {} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    # The kit has a single rules set, so every corner gets the same parasitics.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
}

# The extracted network reaches the timer only through a SPEF, which is read for each corner.
proc extract_routed {spef} {
    extract_wires
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

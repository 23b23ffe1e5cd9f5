source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extract.tcl

# hold endpoints of one mode and corner on the extracted wires, for the ECO to mend
# One corner a session, as sign-off times it, since the port budgets follow that corner's clock arrival.
set corners [list $::env(ECO_CORNER)]
read_libraries
read_db $::env(ECO_DB)
setup_session
extract_routed $::env(ECO_OUT).spef

# The port budgets count from the clock arrival on the wires loaded when the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set margin $::env(ECO_MARGIN)
set handle [open $::env(ECO_OUT) w]
foreach corner $corners {
    set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin]
    foreach end $ends {
        set pin [get_property $end endpoint]
        puts $handle [format "%s %s %.2f" $corner [get_full_name $pin] [get_property $end slack]]
    }
}
close $handle
if {[info exists ::env(ECO_DEBUG)]} {
    report_checks -path_delay min -through [get_ports test_mode_east] -digits 4 -fields {slew cap fanout}
    report_checks -path_delay min -to {rank_merge/incoming[19]$_DFF_P_/D} -digits 4
}

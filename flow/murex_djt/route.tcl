# second setup pass
# The scan paths between the output strip and the west arm cross the die, and the hold repair gives up part
# of their setup. A full setup pass, last gasp included, wins it back before detailed routing.
global_route -start_incremental
repair_timing -setup -setup_margin $repair_setup_margin

# test controls
# The scan enable and test mode reach every register of the west arm and the output stage. The main mode holds
# them by case analysis, so the repairs above leave their trees alone; they are mended here, with margin for the
# detailed routes.
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports $case_ports]
detailed_placement
check_placement -verbose
tee -variable route_log [list global_route -end_incremental -congestion_report_file $reports/route_congestion_level.rpt]
lassign [routing_overflow $route_log] level_overflow level_usage
if {$level_overflow ne ""} {
    lassign [list $level_overflow $level_usage] overflow usage
}
estimate_parasitics -global_routing
report_stage_timing route_level

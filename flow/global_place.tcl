source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

open_stage $run/pdn.odb

# port buffers
remove_buffers
buffer_ports -inputs -outputs
# buffer_ports leaves out inputs under case analysis
foreach port $case_ports {
    buffer_port $port
}

global_placement -timing_driven -density $place_density

# scan chains
set handle [open $reports/scan_chains.txt w]
foreach chain [scan_stitch] {
    puts $handle [format "%-12s %-12s %5d flops" {*}$chain]
    if {[string first / [lindex $chain 0]] < 0} {
        buffer_port [lindex $chain 0]
    }
    if {[string first / [lindex $chain 1]] < 0} {
        buffer_port [lindex $chain 1]
    }
}
close $handle

estimate_parasitics -placement
report_stage_timing global_place

# supplies of the buffers added in this stage
global_connect

write_stage global_place

yosys -import
source $::env(FLOW_DIR)/settings.tcl

# the resynthesised netlist with its cells' pin directions, for the cone search of the functional ECO
foreach lib [corner_libs $main_corner] {
    read_liberty -lib $lib
}
foreach block $synth_blackboxes {
    if {[file exists $::env(RTL_DIR)/$block.v]} {
        read_verilog -lib -I$::env(RTL_DIR) $::env(RTL_DIR)/$block.v
    }
}
foreach lib [lsort -unique [dict get $macro_libs $main_corner]] {
    if {![string match $::env(VIEWS_DIR)/* $lib]} {
        read_liberty -lib $lib
    }
}
read_verilog $::env(ECO_NETLIST)
hierarchy -top $design
write_json $::env(ECO_JSON).tmp
file rename -force $::env(ECO_JSON).tmp $::env(ECO_JSON)

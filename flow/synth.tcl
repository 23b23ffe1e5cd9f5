yosys -import
source $::env(FLOW_DIR)/settings.tcl

set run $::env(RUN_DIR)
set reports $run/reports
file mkdir $reports

# cells as black boxes
foreach lib [corner_libs $main_corner] {
    read_liberty -lib $lib
}

# hardened blocks and macros as black boxes
# A block with RTL here is read from it as a black box, so that synthesis need not wait for the block's own
# views. A macro comes from its Liberty. Either way the block's source stays out of the design.
foreach block $synth_blackboxes {
    if {[file exists $::env(RTL_DIR)/$block.v]} {
        read_verilog -lib -I$::env(RTL_DIR) $::env(RTL_DIR)/$block.v
    }
}
if {[dict exists $macro_libs $main_corner]} {
    foreach lib [lsort -unique [dict get $macro_libs $main_corner]] {
        if {![string match $::env(VIEWS_DIR)/* $lib]} {
            read_liberty -lib $lib
        }
    }
}

# rtl
set sources {}
foreach file [lsort [glob -nocomplain $::env(RTL_DIR)/*.v $::env(RTL_DIR)/*.sv]] {
    if {[file rootname [file tail $file]] ni $synth_blackboxes} {
        lappend sources $file
    }
}
set defines {}
foreach define [concat $synth_defines $::env(DEFINES)] {
    lappend defines -D $define
}
read_slang --keep-hierarchy --top $design -I $::env(RTL_DIR) -D SYNTHESIS {*}$defines {*}$sources
hierarchy -check -top $design

# hierarchy kept for the large units, each mapped by abc on its own
foreach unit $synth_keep_modules {
    setattr -mod -set keep_hierarchy 1 $unit "$unit\$*"
}

# generic synthesis
# Adders get no full-adder cell map. The Kogge-Stone carry network and one delay-driven abc pass at the end
# gave faster datapaths at this size than FAx1 chains.
set generic_args [list -top $design -flatten -noabc -extra-map $kit/../common/lcu_kogge_stone.v]
if {$synth_booth} {
    lappend generic_args -booth
}
if {$synth_arith_tree} {
    lappend generic_args -arith_tree
}
synth {*}$generic_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# clock gates
# Registers that share a load enable get one ICGx1. SE is tied low here and joined to the scan enable when the
# flops are swapped for scan flops.
clockgate -pos {*}$clock_gate -tie_lo SE -min_net_size $clock_gate_min_flops

# flops
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex [corner_libs $main_corner $synth_flop_flavour] end] {*}$dont_use_args
opt

# logic
setundef -zero
set liberty_args {}
foreach lib [corner_libs $main_corner $synth_vt_flavours] {
    lappend liberty_args -liberty $lib
}
set constraints [open $run/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $::env(FLOW_DIR)/abc.script {*}$liberty_args {*}$dont_use_args -constr $run/abc.constr -D $clock_period
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
check -assert -mapped

# reports
set all_liberty_args {}
foreach lib [corner_libs $main_corner] {
    lappend all_liberty_args -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat -top $design {*}$all_liberty_args
tee -q -o $reports/synth_stat.json stat -json -top $design {*}$all_liberty_args
write_verilog -noattr -noexpr -nohex -nodec $run/synth.v.tmp
file rename -force $run/synth.v.tmp $run/synth.v

# summary
package require json
set handle [open $reports/synth_stat.json]
set stat [dict get [json::json2dict [read $handle]] design]
close $handle
set flops 0
set gates 0
set slvt 0
dict for {type count} [dict get $stat num_cells_by_type] {
    if {[string match DFF* $type] || [string match SDF* $type]} {
        incr flops $count
    }
    if {[string match ICG* $type]} {
        incr gates $count
    }
    if {[string match *_ASAP7_75t_SL $type]} {
        incr slvt $count
    }
}
set cells [dict get $stat num_cells]
set area [dict get $stat area]
set summary [open $reports/synth_summary.txt w]
puts $summary [format "cells          %d" $cells]
puts $summary [format "area_um2       %.1f" $area]
puts $summary [format "flops          %d" $flops]
puts $summary [format "clock_gates    %d" $gates]
puts $summary [format "slvt_cells     %d" $slvt]
puts $summary [format "slvt_share     %.3f" [expr {double($slvt) / $cells}]]
close $summary

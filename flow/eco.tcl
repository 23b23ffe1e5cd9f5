source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/fill_stream.tcl

# Hold is mended to 6 ps because a tile's paths read 4 to 6 ps worse in flat timing than alone.
set eco_hold_margin 6
set eco_setup_margin 5
# the kit's hold cells and their delay at FF under a light load (ps)
set hold_cells {HB1xp67_ASAP7_75t_L 10 HB2xp67_ASAP7_75t_L 15 HB3xp67_ASAP7_75t_L 21 HB4xp67_ASAP7_75t_L 28}
set eco_cell_loads 4

# the level's own settings of this stage
set level_settings $::env(FLOW_DIR)/$::env(LEVEL)/eco.tcl
if {[file exists $level_settings]} {
    source $level_settings
}

# The level may give the scan enable pins a wider margin of their own.
proc hold_margin {name} {
    if {[info exists ::eco_enable_margin] && [string match */SE $name]} {
        return $::eco_enable_margin
    }
    return $::eco_hold_margin
}

set listed_margin $eco_hold_margin
if {[info exists eco_enable_margin]} {
    set listed_margin [expr {max($eco_hold_margin, $eco_enable_margin)}]
}

read_libraries
read_db $run/final.odb
setup_session
set block [ord::get_db_block]

# constant nets named after a port
# A port tied low in the RTL lends its name to the constant net, which also feeds other logic. Once the scan
# stitch has moved the port to a lockup latch, the netlist writes that net as the port and shorts the chain to
# the constants. The stitch now renames the net; a database built before that gets the same rename here, which
# changes no cell or wire.
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && [$bterm getNet] ne $net} {
        $net rename "[string map {[ _ ] {}} [$bterm getName]]_tie"
        incr renamed
    }
}
puts "constant nets renamed: $renamed"

# Hold endpoints of the given modes at every corner, each timed in a session of its own as sign-off does.
proc mode_endpoints {odb tag modes} {
    set jobs {}
    set outputs {}
    foreach sdc $::sdc_files {
        set mode [lindex [split [file tail $sdc] .] end-1]
        if {$mode ni $modes} {
            continue
        }
        foreach corner $::corners {
            set out $::run/eco/${tag}_${mode}_$corner.txt
            file delete $out
            lappend jobs "env THREADS=2 ECO_DB=$odb ECO_SDC=$sdc ECO_CORNER=$corner ECO_MARGIN=$::listed_margin\
                ECO_OUT=$out openroad -no_init -no_splash -exit $::env(FLOW_DIR)/eco_endpoints.tcl > $out.log 2>&1 &"
            lappend outputs $mode $out
        }
    }
    exec sh -c "[join $jobs \n]\nwait"
    set found {}
    foreach {mode out} $outputs {
        set handle [open $out]
        foreach line [split [string trim [read $handle]] \n] {
            if {$line ne ""} {
                lassign $line corner pin slack
                if {$slack < [hold_margin $pin]} {
                    dict lappend found $mode [list $pin $slack $corner]
                }
            }
        }
        close $handle
    }
    return $found
}

proc count_endpoints {found} {
    set total 0
    dict for {mode ends} $found {
        set pins [lsort -unique [lmap end $ends {lindex $end 0}]]
        puts "  $mode: [llength $pins] endpoints under their margin, worst [lindex [lsort -real -index 1 $ends] 0]"
        incr total [llength $pins]
    }
    return $total
}

file mkdir $run/eco
puts "hold endpoints before the ECO:"
set modes [lmap sdc $sdc_files {lindex [split [file tail $sdc] .] end-1}]
set before [mode_endpoints $run/final.odb before $modes]
count_endpoints $before

# timing of the main mode on the extracted wires
# The extraction would rewrite the routed wires that the detailed router reads later in this session, so the
# SPEF of the main mode's slow session is read instead. The port budgets count from the clock arrival on the
# wires loaded when the SDC is read, so it is read after the parasitics.
set main_mode [lindex $modes 0]
foreach corner $corners {
    read_spef -corner $corner $run/eco/before_${main_mode}_$main_corner.txt.spef
}
set ::clock_tree_built 1
read_sdc [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
report_stage_timing eco_before

# edits
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
global_route -start_incremental

# Slew and load limits on the extracted wires. The test controls are freed, or their trees, constant in the
# main mode, would be skipped.
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports $case_ports]

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin

# What the repair leaves in the main mode, and the hold paths of the other modes as timed before the ECO, get a
# delay cell in front of their endpoints. Neighbouring endpoints on one net share a cell, sized to the worst of
# them and placed at the first of them, so that the wire ahead of it still counts. A cell is left out where the main
# mode's setup slack could not take its delay at SS, about twice that at FF.
proc delay_cells {deficit} {
    lassign [lrange $::hold_cells end-1 end] largest largest_delay
    set cells {}
    while {$deficit > $largest_delay} {
        lappend cells $largest
        set deficit [expr {$deficit - $largest_delay}]
    }
    foreach {cell delay} $::hold_cells {
        if {$delay >= $deficit} {
            break
        }
    }
    return [linsert $cells 0 $cell]
}

set groups {}
dict for {mode ends} $before {
    foreach end $ends {
        lassign $end name slack
        set pin [get_pins -quiet $name]
        if {$mode eq $main_mode && $pin ne ""} {
            set slack [get_property $pin slack_min]
            if {![string is double -strict $slack] || $slack >= [hold_margin $name]} {
                continue
            }
        }
        if {$pin eq ""} {
            set key [[[$block findBTerm $name] getNet] getName]
        } else {
            set key [get_full_name [get_nets -of_objects $pin]]
        }
        set deficit [expr {[hold_margin $name] - $slack}]
        if {![dict exists $groups $key $name] || [dict get $groups $key $name] < $deficit} {
            dict set groups $key $name $deficit
        }
    }
}

# A weak hold cell drives at most a few endpoints, so the endpoints of one net are taken in clusters of
# neighbours.
set inserted 0
set left 0
foreach {key ends} $groups {
    set ports {}
    set located {}
    dict for {name deficit} $ends {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            lappend ports $name
        } else {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            lappend located [list $name $deficit [$box xMin] [$box yMin]]
        }
    }
    set clusters {}
    set located [lsort -integer -index 3 [lsort -integer -index 2 $located]]
    for {set start 0} {$start < [llength $located]} {incr start $eco_cell_loads} {
        lappend clusters [lrange $located $start [expr {$start + $eco_cell_loads - 1}]]
    }
    foreach port $ports {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        lappend clusters [list [list $port [dict get $ends $port] [$box xMin] [$box yMin]]]
    }

    foreach cluster $clusters {
        set names [lmap end $cluster {lindex $end 0}]
        set cells [delay_cells [tcl::mathfunc::max {*}[lmap end $cluster {lindex $end 1}]]]
        set delay 0
        foreach cell $cells {
            incr delay [dict get $hold_cells $cell]
        }
        set loads [get_pins -quiet $names]
        set setup_slack 1e9
        foreach pin $loads {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack]} {
                set setup_slack [expr {min($setup_slack, $slack)}]
            }
        }
        if {$setup_slack - 2 * $delay < $eco_setup_margin} {
            puts "left: $names, setup slack $setup_slack ps"
            incr left
            continue
        }
        lassign [lindex $cluster 0] name deficit x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set tag eco_[string map {[ _ ] {} / _ . _ $ {}} $name]
        # A port endpoint takes the cells in front of the whole net, since a port is no load pin. A deficit
        # beyond the largest cell takes a string of them.
        set net $key
        set suffix ""
        foreach cell $cells {
            if {![llength $loads]} {
                insert_buffer -buffer_cell $cell -net $net -location $location -buffer_name ${tag}_delay$suffix \
                    -net_name ${tag}_delayed$suffix
            } else {
                insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
                    -buffer_name ${tag}_delay$suffix -net_name ${tag}_delayed$suffix
            }
            # The new net may take a number after the name given, so it is found from its load.
            if {[llength $loads]} {
                set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
            } else {
                set net [[[$block findBTerm $name] getNet] getName]
            }
            set suffix [expr {$suffix eq "" ? 2 : $suffix + 1}]
            incr inserted
        }
    }
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
puts "delay cells inserted: $inserted"

# the level's own edits
if {[llength [info procs level_edits]]} {
    level_edits
}

# Only new and resized cells move.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $placed $name] 0] eq [$inst getMaster]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed $name]} {
        $inst setPlacementStatus PLACED
    }
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [$inst getMaster] {*}[$inst getLocation]]} {
        lappend moved $inst
    }
}
check_placement -verbose
puts "cells new, moved or resized: [llength $moved]"

# wires of every net on a changed cell are routed again
set rerouted {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
            dict set rerouted [$net getName] 1
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
puts "nets routed again: [dict size $rerouted]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set drc_count [drt::detailed_route_num_drvs]

# fill
fill_routed

# views
write_stage eco
write_verilog $run/eco.v
write_def $run/eco.def
stream_stage eco

# reports
puts "hold endpoints after the ECO:"
set after [mode_endpoints $run/eco.odb after $modes]
set remaining [count_endpoints $after]
extract_routed $run/eco/after.spef
read_sdc [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
report_stage_timing eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
set handle [open $reports/eco_summary.txt a]
puts $handle [format "inserted       %d" $inserted]
puts $handle [format "left           %d" $left]
puts $handle [format "moved          %d" [llength $moved]]
puts $handle [format "rerouted       %d" [dict size $rerouted]]
puts $handle [format "drc            %d" $drc_count]
puts $handle [format "hold_under_margin %d" $remaining]
close $handle

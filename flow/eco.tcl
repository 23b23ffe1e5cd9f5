source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extract.tcl

# Hold is mended to 6 ps because a tile's paths read 4 to 6 ps worse in flat timing than alone.
set eco_hold_margin 6
set eco_setup_margin 5
# the kit's hold cells and their delay at FF under a light load (ps)
set hold_cells {HB1xp67_ASAP7_75t_L 10 HB2xp67_ASAP7_75t_L 15 HB3xp67_ASAP7_75t_L 21 HB4xp67_ASAP7_75t_L 28}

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
            lappend jobs "env THREADS=2 ECO_DB=$odb ECO_SDC=$sdc ECO_CORNER=$corner ECO_MARGIN=$::eco_hold_margin\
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
                dict lappend found $mode [list $pin $slack $corner]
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
        puts "  $mode: [llength $pins] endpoints under $::eco_hold_margin ps, worst [lindex [lsort -real -index 1 $ends] 0]"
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

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin

# What the repair leaves in the main mode, and the hold paths of the other modes as timed before the ECO, get a
# delay cell in front of their endpoints. Endpoints on one net share the cell, sized to the worst of them and
# placed at the first of them, so that the wire ahead of it still counts. A cell is left out where the main
# mode's setup slack could not take its delay at SS, about twice that at FF.
proc delay_cell {deficit} {
    foreach {cell delay} $::hold_cells {
        if {$delay >= $deficit} {
            break
        }
    }
    return $cell
}

set groups {}
dict for {mode ends} $before {
    foreach end $ends {
        lassign $end name slack
        set pin [get_pins -quiet $name]
        if {$mode eq $main_mode} {
            set slack [get_property $pin slack_min]
            if {![string is double -strict $slack] || $slack >= $eco_hold_margin} {
                continue
            }
        }
        if {$pin eq ""} {
            set key [[[$block findBTerm $name] getNet] getName]
        } else {
            set key [get_full_name [get_nets -of_objects $pin]]
        }
        set deficit [expr {$eco_hold_margin - $slack}]
        if {![dict exists $groups $key] || [dict get $groups $key deficit] < $deficit} {
            dict set groups $key deficit $deficit
        }
        dict set groups $key pins $name 1
    }
}

set inserted 0
set left 0
dict for {key group} $groups {
    set cell [delay_cell [dict get $group deficit]]
    set names [dict keys [dict get $group pins]]
    set loads [get_pins -quiet $names]
    set setup_slack 1e9
    foreach pin $loads {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set setup_slack [expr {min($setup_slack, $slack)}]
        }
    }
    if {$setup_slack - 2 * [dict get $hold_cells $cell] < $eco_setup_margin} {
        puts "left: $key, setup slack $setup_slack ps"
        incr left
        continue
    }
    if {[llength $loads]} {
        set box [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
    } else {
        set box [[lindex [[$block findBTerm [lindex $names 0]] getBPins] 0] getBBox]
    }
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set tag [string map {[ _ ] {} / _ . _ $ {}} $key]
    # A port endpoint takes the cell in front of the whole net, since a port is no load pin.
    if {[llength $loads] < [llength $names]} {
        insert_buffer -buffer_cell $cell -net $key -location $location \
            -buffer_name eco_${tag}_delay -net_name eco_${tag}_delayed
    } else {
        insert_buffer -buffer_cell $cell -net $key -load_pins $loads -location $location \
            -buffer_name eco_${tag}_delay -net_name eco_${tag}_delayed
    }
    incr inserted
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
puts "delay cells inserted: $inserted"

# Only new and resized cells move.
set moved {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
set fillers {}
foreach vt $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# views
write_stage eco
write_verilog $run/eco.v
write_def $run/eco.def

set stream_lefs {}
set stream_gds {}
if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/finish.tcl]} {
    source $::env(FLOW_DIR)/$::env(LEVEL)/finish.tcl
}
stream_layout eco $stream_lefs $stream_gds

# reports
puts "hold endpoints after the ECO:"
set after [mode_endpoints $run/eco.odb after $modes]
set remaining [count_endpoints $after]
extract_routed $run/eco/after.spef
read_sdc [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
report_stage_timing eco
set handle [open $reports/eco_summary.txt a]
puts $handle [format "inserted       %d" $inserted]
puts $handle [format "left           %d" $left]
puts $handle [format "moved          %d" [llength $moved]]
puts $handle [format "rerouted       %d" [dict size $rerouted]]
puts $handle [format "drc            %d" $drc_count]
puts $handle [format "hold_under_margin %d" $remaining]
close $handle

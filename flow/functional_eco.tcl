source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/fill_stream.tcl
source $::env(FLOW_DIR)/scan.tcl

set start_db $::env(ECO_START_DB)
set prefix $::env(ECO_PREFIX)
set eco_hold_margin 8
set eco_setup_margin 5

read_libraries
read_db $start_db
setup_session
set block [ord::get_db_block]
file mkdir $run/eco

# cones to carry
set handle [open $run/eco/instances.txt w]
foreach inst [$block getInsts] {
    puts $handle [$inst getName]
}
close $handle
exec python3 $::env(FLOW_DIR)/eco_cones.py --netlist $::env(ECO_JSON) --design $design \
    --instances $run/eco/instances.txt --prefix $prefix --out $run/eco/edits.txt >@ stdout
set handle [open $run/eco/edits.txt]
set edits [split [string trim [read $handle]] \n]
close $handle

# Fill goes in again after routing, so the cells of the start are counted without it.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
global_route -start_incremental

proc edit_net {reference} {
    set block [ord::get_db_block]
    switch [lindex $reference 0] {
        new {
            set name [lindex $reference 1]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            lassign $reference kind inst_name pin
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "no instance $inst_name"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${inst_name}_[string tolower $pin]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            return [port_net $block [lindex $reference 1]]
        }
        default {
            error "reference $reference is not carried"
        }
    }
}

# A new register's name takes the escapes of the database's own register names.
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# new registers and cells
# A new register is the scan twin of its flop, clocked from the leaf net of its neighbour and joined to the
# chain right after it.
set scan_master [[ord::get_db] findMaster $scan_flop]
set new_cells {}
set new_registers {}
foreach line $edits {
    switch [lindex $line 0] {
        register {
            lassign $line kind name master neighbour_name
            if {$master ni $plain_flops} {
                error "new register $name is a $master, which has no scan twin here"
            }
            set inst [odb::dbInst_create $block $scan_master [database_name $name]]
            lappend new_registers [list $name $inst [$block findInst $neighbour_name]]
            dict set new_cells $name $inst
        }
        cell {
            lassign $line kind name master
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            dict set new_cells $name $inst
        }
    }
}

# A sink keeps the buffers and delay cells that serve it alone: the new cone drives the first of them, so that
# their wires and their delay stay as they were.
proc chain_head {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return $iterm
        }
        set driver ""
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } else {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1} {
            return $iterm
        }
        set inst [$driver getInst]
        if {![regexp {^(BUFx|HB)} [[$inst getMaster] getName]]} {
            return $iterm
        }
        set iterm [$inst findITerm A]
    }
}

set endpoints {}
foreach line $edits {
    switch [lindex $line 0] {
        connect {
            lassign $line kind name pin
            set inst [dict get $new_cells $name]
            if {$inst in [lmap entry $new_registers {lindex $entry 1}] && $pin eq "CLK"} {
                continue
            }
            [$inst findITerm $pin] connect [edit_net [lrange $line 3 end]]
        }
        reconnect {
            lassign $line kind name pin
            set iterm [chain_head [[$block findInst $name] findITerm $pin]]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect [edit_net [lrange $line 3 end]]
            lappend endpoints $name/$pin
            if {$old ne "NULL"} {
                remove_dangling $old
            }
        }
    }
}
set removed [lmap name [dict keys $placed] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
foreach name $removed {
    if {[string match $scan_flop_pattern [lindex [dict get $placed $name] 0]]} {
        error "the rewiring left register $name without loads"
    }
}
puts "cells removed: [llength $removed] ([join $removed {, }])"

# next scan input on a chain: the SI pin or lockup latch that a net reaches through buffers and hold cells
proc chain_next {net {skip ""}} {
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set current [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal] || $load eq $skip} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([string match scan_lockup_* [$load getName]] && $pin eq "D")} {
                return $iterm
            }
            if {[regexp {^(BUFx|HB)} [[$load getMaster] getName]]} {
                foreach term [$load getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        lappend frontier [$term getNet]
                    }
                }
            }
        }
    }
    return ""
}

# clock, scan enable and chain of the new registers
set chain_report {}
foreach entry $new_registers {
    lassign $entry name inst neighbour
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    set successor [chain_next [[$neighbour findITerm QN] getNet] $inst]
    if {$successor eq ""} {
        error "no chain successor found after [$neighbour getName]"
    }
    set link [$successor getNet]
    $successor disconnect
    [$inst findITerm SI] connect $link
    $successor connect [[$inst findITerm QN] getNet]
    lappend endpoints [$inst getName]/D [$inst getName]/SI \
        [[$successor getInst] getName]/[[$successor getMTerm] getName]
    puts "chain: [$neighbour getName] -> [$inst getName] -> [[$successor getInst] getName]"
}

# new flops take their port through a buffer, as every other input does
set buffer_master [[ord::get_db] findMaster [lindex $port_buffer 0]]
foreach entry $new_registers {
    set inst [lindex $entry 1]
    set pin [$inst findITerm D]
    set net [$pin getNet]
    foreach bterm [$net getBTerms] {
        set tag [string map {[ {} ] {}} [$bterm getName]]
        set buffer [odb::dbInst_create $block $buffer_master ${tag}_buffer]
        set buffered [odb::dbNet_create $block ${tag}_port]
        $pin disconnect
        $pin connect $buffered
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        dict set new_cells ${tag}_buffer $buffer
    }
}

# places
# Each new cell starts at the centre of the placed cells that it joins, and the legaliser then finds it a site
# with every other cell held.
set pending [dict values $new_cells]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" && $inst ni $pending} {
        lappend pending $inst
    }
}
for {set round 0} {$round < 4 && [llength $pending]} {incr round} {
    set left {}
    foreach inst $pending {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
                    set box [$other getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
        if {![llength $xs]} {
            lappend left $inst
            continue
        }
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
    }
    set pending $left
}
if {[llength $pending]} {
    error "cells without a place: [lmap inst $pending {$inst getName}]"
}

proc hold_placement {placed} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex [dict get $placed $name] 0] eq [$inst getMaster]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc release_placement {placed} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
}

hold_placement $placed
detailed_placement
release_placement $placed

# hold of the new paths
# Only the pins that the ECO rewired are mended, each with delay cells in front of it, so that no path of the
# start changes. The paths are timed again after each cell, so that every cell counts with its real delay. The
# margin covers the difference between the placement estimate and the extracted wires, which was -5.9 to +31.5 ps
# on 458 inputs of the track pin registers and track buffers in release 1.0's routed top.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $case_ports]
set hold_cells {HB1xp67_ASAP7_75t_L 10 HB2xp67_ASAP7_75t_L 15 HB3xp67_ASAP7_75t_L 21 HB4xp67_ASAP7_75t_L 28}
set inserted 0
foreach name $endpoints {
    set pin [get_pins $name]
    set slack [get_property $pin slack_min]
    set setup_slack [get_property $pin slack_max]
    puts [format "new path to %s: hold %.1f ps, setup %.1f ps" $name $slack $setup_slack]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set tag ${prefix}_[string map {[ _ ] {} / _ . _ $ {} \\ {}} $name]
    set count 0
    while {$slack < $eco_hold_margin} {
        if {$count == 8} {
            error "$name still misses hold by [expr {$eco_hold_margin - $slack}] ps after 8 delay cells"
        }
        # the smallest cell that closes the gap, or the largest
        set deficit [expr {$eco_hold_margin - $slack}]
        foreach {cell delay} $hold_cells {
            if {$delay >= $deficit} {
                break
            }
        }
        if {$setup_slack - 2 * $delay < $eco_setup_margin} {
            puts "left: $name, setup slack $setup_slack ps"
            break
        }
        incr count
        insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name ${tag}_delay$count \
            -net_name ${tag}_delayed$count
        incr inserted
        estimate_parasitics -placement
        set slack [get_property $pin slack_min]
        set setup_slack [get_property $pin slack_max]
    }
    puts [format "  %d delay cells, hold %.1f ps, setup %.1f ps" $count $slack $setup_slack]
}
set_case_analysis 0 [get_ports $case_ports]
puts "delay cells inserted: $inserted"

hold_placement $placed
detailed_placement
release_placement $placed
check_placement -verbose

# size of the change
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        lappend added $name
    } elseif {[lindex [dict get $placed $name] 0] ne [$inst getMaster]} {
        lappend resized $name
    } elseif {[lrange [dict get $placed $name] 1 2] ne [$inst getLocation]} {
        lappend moved $name
    }
}

# wires of every net on a new, moved or resized cell are routed again
set rerouted {}
foreach name [concat $added $moved $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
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
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect
write_db $run/eco/before_route.odb

# shapes of a wire: layer or via, and box
proc wire_geometry {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set kind [$via getName]
            } else {
                set kind [[$shape getTechLayer] getName]
            }
            lappend shapes [list $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

# The detailed router reworks the nets of the clock tree that have a non-default rule wherever it meets them,
# although the ECO leaves them as they are: in a trial it rerouted 43 of the 50, a quarter of the nets rerouted.
# Those that the ECO does not touch lose their rule while it runs. It then leaves their shapes as they were, but
# writes them again without the rule, so each gets its rule and a copy of its own wire back where its shapes are
# unchanged.
set ruled_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL" && ![dict exists $rerouted [$net getName]]} {
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        lappend ruled_nets [list $net $rule $copy [wire_geometry $copy]]
        $net setNonDefaultRule NULL
    }
}
puts "nets whose non-default rule is held back during detailed routing: [llength $ruled_nets]"

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set drc_count [drt::detailed_route_num_drvs]

set restored 0
foreach entry $ruled_nets {
    lassign $entry net rule copy shapes
    $net setNonDefaultRule $rule
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_geometry $wire] eq $shapes} {
        odb::dbWire_destroy $wire
        $copy attach $net
        incr restored
    } else {
        puts "warning: the detailed router moved [$net getName], which keeps its new wire"
        odb::dbWire_destroy $copy
    }
}
puts "nets with a non-default rule whose own wire was put back: $restored of [llength $ruled_nets]"

fill_routed
write_stage eco
write_verilog $run/eco.v
write_def $run/eco.def
stream_stage eco

# chains after the ECO
proc chain_walk {block start} {
    if {[string first / $start] >= 0} {
        set net [[$block findITerm $start] getNet]
    } else {
        set net [[$block findBTerm $start] getNet]
    }
    set flops 0
    while {1} {
        set next [chain_next $net]
        if {$next eq ""} {
            error "chain from $start breaks after $flops flops"
        }
        if {[[$next getMTerm] getName] ne "SI"} {
            return $flops
        }
        incr flops
        set net [[[$next getInst] findITerm QN] getNet]
    }
}

set start_report [open $::env(ECO_START_CHAINS)]
set handle [open $reports/scan_chains.txt w]
foreach line [split [string trim [read $start_report]] \n] {
    lassign $line start finish
    puts $handle [format "%-12s %-12s %5d flops" $start $finish [chain_walk $block $start]]
}
close $handle
close $start_report

# reports
extract_routed $run/eco/after.spef
read_sdc [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
report_stage_timing eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
# The stage's timing summary is eco_summary.txt, so the size of the change has a file of its own.
set handle [open $reports/eco_size.txt w]
puts $handle [format "registers_added %d" [llength $new_registers]]
puts $handle [format "cells_added    %d" [llength $added]]
puts $handle [format "cells_removed  %d" [llength $removed]]
puts $handle [format "cells_resized  %d" [llength $resized]]
puts $handle [format "cells_moved    %d" [llength $moved]]
puts $handle [format "nets_cleared   %d" [dict size $rerouted]]
puts $handle [format "drc            %d" $drc_count]
close $handle

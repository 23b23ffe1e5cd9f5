if {[catch {

source [file join [file dirname [info script]] flat_setup.tcl]

set spread_target [expr {$::env(SPREAD_TARGET) * 1e-12}]
set neighbour_target [expr {$::env(NEIGHBOUR_TARGET) * 1e-12}]
set clock [sta::find_clock clk]

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# clock edge that a register acts on, by cell
proc active_edge {pin} {
    set cell [[[$pin instance] cell] name]
    if {![info exists ::active_edges($cell)]} {
        set active ""
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
                set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
        }
        $edges finish
        set ::active_edges($cell) $active
    }
    return $::active_edges($cell)
}

# latest or earliest clk arrival at a pin, or NULL
proc clock_path {pin edge side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
    if {$path ne "NULL" && ![regexp {\mclk\M} [$path tag]]} {
        error "[get_full_name $pin] is reached by another clock than clk"
    }
    return $path
}

# clock pins from the source down to a register, on its late path
proc tree_pins {pin} {
    if {![info exists ::tree($pin)]} {
        set ::tree($pin) [lreverse [[clock_path $pin $::active($pin) max] pins]]
    }
    return $::tree($pin)
}

# The pessimism removed for registers that share the tree down to a pin is its spread of late and early arrival.
# Where the edges differ, the smaller credit is taken.
proc pessimism {common edges} {
    set credit ""
    foreach edge [lsort -unique $edges] {
        set late [[clock_path $common $edge max] arrival]
        set early [[clock_path $common $edge min] arrival]
        if {$credit eq "" || $late - $early < $credit} {
            set credit [expr {$late - $early}]
        }
    }
    return $credit
}

# deepest pin on the tree of every register given
proc common_pin {pins} {
    set common [tree_pins [lindex $pins 0]]
    foreach pin [lrange $pins 1 end] {
        set tree [tree_pins $pin]
        set common [lmap shared $common { expr {$shared in $tree ? $shared : [continue]} }]
    }
    if {![llength $common]} {
        error "the registers share no clock pin"
    }
    return [lindex $common end]
}

# latencies of the active edge
# The arrivals are read from the graph, so the timing is brought up to date first.
sta::find_timing_cmd 1
set unclocked {}
foreach group [concat $tiles top] {
    foreach pin $registers($group) {
        set edge [active_edge $pin]
        if {$edge eq ""} {
            continue
        }
        set late_path [clock_path $pin $edge max]
        set early_path [clock_path $pin $edge min]
        if {$late_path eq "NULL" || $early_path eq "NULL"} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        set edge_time [$clock time $edge]
        set active($pin) $edge
        set late($pin) [expr {[$late_path arrival] - $edge_time}]
        set early($pin) [expr {[$early_path arrival] - $edge_time}]
        set nominal($pin) [expr {($late($pin) + $early($pin)) / 2}]
        lappend sinks($group) $pin
        set group_of($pin) $group
    }
}

# spread over all registers
set ranked [lsort -real -stride 2 -index 1 [array get nominal]]
lassign [lrange $ranked 0 1] first_pin first
lassign [lrange $ranked end-1 end] last_pin last
set spread [expr {$last - $first}]
set lines {}
lappend lines "clock skew of murex_djt, corner $corner, constraints [join $sdc_files { }]"
lappend lines "top netlist $top_netlist, tile netlist $tile_netlist"
lappend lines "tile parasitics $tile_spef, top parasitics [expr {$top_spef eq "none" ? "none" : $top_spef}]"
lappend lines "drivers without full parasitics: [llength $incomplete(tile)] in tiles, [llength $incomplete(top)] in the top"
lappend lines ""
lappend lines "registers of clk: [array size nominal], without a clock arrival: [llength $unclocked]"
foreach group [concat $tiles top] {
    set values [lmap pin $sinks($group) { set nominal($pin) }]
    lappend lines [format "%-8s %6d registers, nominal latency %7s to %7s ps, mean %7s ps" $group [llength $values] \
        [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]] \
        [ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]]
}
lappend lines "earliest [get_full_name $first_pin] [ps $first] ps, latest [get_full_name $last_pin] [ps $last] ps"

# port registers by group
lappend lines ""
foreach {group ports side} {track {trk_*} in jet {jet_*} in ranked {rjet_*} out} {
    if {$side eq "in"} {
        set ends [get_fanout -from [get_ports $ports] -endpoints_only -flat]
    } else {
        set ends [get_fanin -to [get_ports $ports] -startpoints_only -flat]
    }
    set values {}
    set counted {}
    foreach end $ends {
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "direction == input"] {
            if {[info exists nominal($pin)] && ![dict exists $counted $pin]} {
                dict set counted $pin 1
                lappend values $nominal($pin)
            }
        }
    }
    if {![llength $values]} {
        error "no port registers found for $group"
    }
    lappend lines [format "%-8s %6d port registers, nominal latency %7s to %7s ps, mean %7s ps" $group [llength $values] \
        [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]] \
        [ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]]
}
set verdicts {}
set passed [expr {$spread <= $spread_target && ![llength $unclocked]}]
lappend verdicts [format "%s spread %s ps, target %s ps" [expr {$passed ? "PASS" : "FAIL"}] [ps $spread] [ps $spread_target]]

# neighbours
# Launch late against capture early is the setup side, capture late against launch early the hold side. The
# figure is the larger, less the pessimism of the shared tree. Pairs launched on the other clock edge (scan
# lockup latches) have half a period of margin and are listed, not judged.
set judged [expr {$corner_name eq $hold_corner}]
set details {}
lappend lines ""
lappend lines [format "%-11s %6s %10s %11s %11s %13s" crossing pairs nominal_ps mean_ocv_ps pair_ocv_ps other_edge_ps]
foreach crossing [concat [lrange $crossings 0 [expr {$tile_count - 2}]] [list [list top u_tile0]]] {
    lassign $crossing from to
    set name [dict get $crossing_names $crossing]

    # registers on timed paths across
    # The group's endpoints name the capturing registers, and the timing graph's fan-in of each names the
    # launching ones.
    set pairs {}
    foreach side {max min} {
        foreach end [find_timing_paths -path_group $name -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
            set target_path [$end target_clk_path]
            if {$target_path eq "NULL" || ![info exists nominal([$target_path pin])]} {
                continue
            }
            foreach source [get_fanin -to [$end pin] -startpoints_only -flat] {
                if {[info exists group_of($source)] && $group_of($source) eq $from} {
                    dict set pairs $source [$target_path pin] 1
                }
            }
        }
    }
    set pair_count 0
    set worst(same) ""
    set worst(other) ""
    dict for {source targets} $pairs {
        foreach target [dict keys $targets] {
            incr pair_count
            set shared [common_pin [list $source $target]]
            set credit [pessimism $shared [list $active($source) $active($target)]]
            set skew [expr {max($late($source) - $early($target), $late($target) - $early($source)) - $credit}]
            set kind [expr {$active($source) eq $active($target) ? "same" : "other"}]
            if {$worst($kind) eq "" || $skew > $worst($kind)} {
                set worst($kind) $skew
                set worst_pair($kind) [format "%s %s late %s early %s to %s late %s early %s, shared %s, credit %s ps" \
                    $name [get_full_name $source] [ps $late($source)] [ps $early($source)] \
                    [get_full_name $target] [ps $late($target)] [ps $early($target)] [get_full_name $shared] [ps $credit]]
            }
        }
    }
    if {$worst(same) eq ""} {
        lappend lines [format "%-11s %6d %10s %11s %11s %13s" $name $pair_count - - - -]
        lappend verdicts "FAIL $name has no timed paths between registers on the same edge"
        continue
    }
    lappend details $worst_pair(same)
    set other_edge -
    if {$worst(other) ne ""} {
        lappend details $worst_pair(other)
        set other_edge [ps $worst(other)]
    }

    # means
    if {$from eq "top"} {
        set launching [dict keys $pairs]
    } else {
        set launching $sinks($from)
    }
    set capturing $sinks($to)
    foreach set {launching capturing} {
        foreach kind {late early nominal} {
            set mean($set,$kind) [expr {[tcl::mathop::+ {*}[lmap pin [set $set] { set ${kind}($pin) }]] / [llength [set $set]]}]
        }
    }
    set edges [lsort -unique [lmap pin [concat $launching $capturing] { set active($pin) }]]
    set credit [pessimism [common_pin [concat $launching $capturing]] $edges]
    set mean_skew [expr {max($mean(launching,late) - $mean(capturing,early), $mean(capturing,late) - $mean(launching,early)) - $credit}]
    set nominal_skew [expr {$mean(launching,nominal) - $mean(capturing,nominal)}]

    lappend lines [format "%-11s %6d %10s %11s %11s %13s" $name $pair_count [ps $nominal_skew] [ps $mean_skew] [ps $worst(same)] $other_edge]
    if {$judged} {
        set passed [expr {$mean_skew <= $neighbour_target && $worst(same) <= $neighbour_target}]
        lappend verdicts [format "%s %s mean %s ps, worst pair %s ps, target %s ps" [expr {$passed ? "PASS" : "FAIL"}] \
            $name [ps $mean_skew] [ps $worst(same)] [ps $neighbour_target]]
    }
}
lappend lines ""
lappend lines "worst pairs"
lappend lines {*}$details
if {!$judged} {
    lappend lines "neighbours are judged at [string toupper $hold_corner] only"
}

# summary
set handle [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $handle] -> peak_kb
close $handle
lappend lines ""
lappend lines {*}$verdicts
lappend lines [format "run time %.0f s, peak memory %.2f GB" [sta::elapsed_run_time] [expr {$peak_kb / 1048576.0}]]
set failed [llength [lsearch -all $verdicts FAIL*]]
if {[llength $incomplete(tile)] || ($top_spef ne "none" && [llength $incomplete(top)])} {
    lappend lines "failed: drivers without full parasitics"
    incr failed
}
lappend lines [expr {$failed ? "CLOCK SKEW FAIL" : "CLOCK SKEW PASS"}]
set handle [open $out_dir/summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$failed} {
    exit 1
}

} error]} {
    puts $::errorInfo
    puts "CLOCK SKEW FAIL"
    exit 1
}

set block [ord::get_db_block]
set pad_buffer BUFx2_ASAP7_75t_L

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc add_clock_buffer {name master x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] ${name}_buffer]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# rows of the clock strip, counted up from the tile row
set tile_top [ord::dbu_to_microns [[[[lindex $tile_clock_pins 0] getInst] getBBox] yMax]]
proc strip_row {index} {
    global tile_top row_height core_margin
    set first [expr {ceil(($tile_top - $core_margin) / $row_height - 1e-6)}]
    return [expr {$core_margin + ($first + $index) * $row_height}]
}

# Mean of the early and late clock tree paths of the tile's view, which is how sign-off takes a register's
# latency, so that the padding below matches what the top's timing sees.
proc view_insertion {corner} {
    set handle [open $::views/${::tile_cell}_$::corner_tag($corner).lib]
    set text [read $handle]
    close $handle
    set clock_pin [string range $text [string first "pin(\"$::clock_port\")" $text] end]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $type]
        regexp $pattern $clock_pin -> value
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# tile pin arrivals and register latencies at every corner, in ps
proc clock_figures {} {
    global corners tile_clock_pins clock_port
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock_port] name pins means
    set figures {}
    foreach corner $corners {
        set groups {west {} east {}}
        dict for {pin corner_times} $pins {
            set x [lindex [[[sta::sta_to_db_pin $pin] getInst] getLocation] 0]
            dict lappend groups [expr {$x > $::tile_row_centre ? "east" : "west"}] \
                [sta::time_sta_ui [dict get $corner_times $corner]]
        }
        dict for {group times} $groups {
            dict set figures $corner $group [list [tcl::mathfunc::min {*}$times] \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
        }
        set tiles {}
        foreach iterm $tile_clock_pins {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $name $corner]
            lappend tiles [sta::time_sta_ui $arrival]
        }
        dict set figures $corner tiles $tiles
        dict set figures $corner tile_registers [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles] \
            + [view_insertion $corner]}]
    }
    return $figures
}

# the register tree's own inputs, before anything else joins the port's net
set clock_net [[$block findBTerm $clock_port] getNet]
set tree_inputs [$clock_net getITerms]
set tree_x 0
set tree_y 0
foreach iterm $tree_inputs {
    set location [[$iterm getInst] getLocation]
    set tree_x [expr {$tree_x + [lindex $location 0]}]
    set tree_y [expr {$tree_y + [lindex $location 1]}]
}
set tree_x [ord::dbu_to_microns [expr {$tree_x / [llength $tree_inputs]}]]
set tree_y [ord::dbu_to_microns [expr {$tree_y / [llength $tree_inputs]}]]
foreach iterm $tree_inputs {
    $iterm disconnect
}

# root
# The trunk and the register tree share only the root buffer beside the clock pin.
set root_net [new_clock_net clock_root]
set root_y [strip_row 14]
add_clock_buffer clock_root $trunk_strong 2.0 $root_y $clock_net $root_net

# trunk
# The tiles pair off in a binary tree along the strip, centre out, so that every tile pin sees the same wire
# length and the same buffers. Each branch is at most about 82 um long.
set tile_clock_pins [lsort -command {apply {{a b} {expr {[pin_x $a] < [pin_x $b] ? -1 : 1}}}} $tile_clock_pins]
set tile_x [lmap iterm $tile_clock_pins {pin_x $iterm}]
set pair_x {}
foreach {left right} $tile_x {
    lappend pair_x [expr {($left + $right) / 2}]
}
set quad_x {}
foreach {left right} $pair_x {
    lappend quad_x [expr {($left + $right) / 2}]
}
set centre_x [expr {([lindex $quad_x 0] + [lindex $quad_x 1]) / 2}]

# feed from the root to the centre of the tile row
set stages 5
set input $root_net
for {set stage 1} {$stage < $stages} {incr stage} {
    set output [new_clock_net clock_feed_$stage]
    set x [expr {2.0 + ($centre_x - 2.0) * $stage / $stages}]
    add_clock_buffer clock_feed_$stage $trunk_buffer $x [strip_row 24] $input $output
    set input $output
}
set centre_net [new_clock_net clock_centre]
add_clock_buffer clock_centre $trunk_strong $centre_x [strip_row 18] $input $centre_net

foreach half {0 1} {
    set quad [lindex $quad_x $half]
    set repeat_net [new_clock_net clock_half_$half]
    add_clock_buffer clock_half_$half $trunk_buffer [expr {($centre_x + $quad) / 2}] [strip_row 18] \
        $centre_net $repeat_net
    set quad_net [new_clock_net clock_quad_$half]
    add_clock_buffer clock_quad_$half $trunk_strong $quad [strip_row 12] $repeat_net $quad_net
    foreach pair [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        set pair_net [new_clock_net clock_pair_$pair]
        add_clock_buffer clock_pair_$pair $trunk_buffer [lindex $pair_x $pair] [strip_row 6] $quad_net $pair_net
        foreach iterm [lrange $tile_clock_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            $iterm connect $pair_net
        }
    }
}

# lockup latches into tile 0
set lockup_net [new_clock_net clock_lockup]
add_clock_buffer clock_lockup $trunk_buffer [lindex $pair_x 0] [strip_row 2] [$block findNet clock_pair_0] \
    $lockup_net
foreach iterm $lockup_clock_pins {
    $iterm connect $lockup_net
}

# output registers
# A buffer beside the last pair's buffer feeds them through the east margin, so that the long drop hangs on no
# tile's net. Their clock gate gets a short tree of its own, with a driver for each band of registers and leaf
# buffers along it.
proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [ord::dbu_to_microns [expr {$x / [llength $iterms]}]] \
        [ord::dbu_to_microns [expr {$y / [llength $iterms]}]]]
}

set east_leaf_size 40
foreach iterm $east_clock_pins {
    set gate [$iterm getInst]
    if {![string match $clock_gate_pattern [[$gate getMaster] getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach sink [$gated_net getITerms] {
        if {[$sink getInst] ne $gate} {
            lappend sinks $sink
        }
    }
    lassign [centroid $sinks] x y
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    set gate_name [$gate getName]

    # leaves by band, south strip and clock strip, then west to east
    # Each band has a driver of its own beside the gate, so that the long drop to the clock strip loads only
    # the few registers up there.
    set bands {}
    foreach sink $sinks {
        $sink disconnect
        lassign [[$sink getInst] getLocation] sink_x sink_y
        dict lappend bands [expr {$sink_y < $tile_bottom}] [list $sink_x $sink]
    }
    set leaf 0
    dict for {band members} $bands {
        set spine_net [new_clock_net clock_gate_${gate_name}_band$band]
        add_clock_buffer clock_gate_${gate_name}_band$band $trunk_strong $x $y $gated_net $spine_net
        set members [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
        set count [expr {max(1, round(double([llength $members]) / $east_leaf_size))}]
        set size [expr {int(ceil(double([llength $members]) / $count))}]
        for {set first 0} {$first < [llength $members]} {incr first $size} {
            set group [lrange $members $first [expr {$first + $size - 1}]]
            set leaf_net [new_clock_net clock_gate_${gate_name}_$leaf]
            add_clock_buffer clock_gate_${gate_name}_$leaf BUFx8_ASAP7_75t_L {*}[centroid $group] $spine_net $leaf_net
            foreach sink $group {
                $sink connect $leaf_net
            }
            incr leaf
        }
    }
}

set east_feed_net [new_clock_net clock_east_feed]
add_clock_buffer clock_east_feed $trunk_strong [lindex $pair_x end] [strip_row 2] $quad_net $east_feed_net
set east_net [new_clock_net clock_east]
add_clock_buffer clock_east $trunk_buffer {*}[centroid $east_clock_pins] $east_feed_net $east_net

# Free-running output registers, such as the result's valid bit, pass three buffers that stand for the clock
# gate, its driver and a leaf, so that they are clocked with the gated ones.
set free_pins {}
foreach iterm $east_clock_pins {
    if {[string match $clock_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
        $iterm connect $east_net
    } else {
        lappend free_pins $iterm
    }
}
if {[llength $free_pins]} {
    lassign [centroid $free_pins] x y
    set input $east_net
    foreach stage {0 1 2} master {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
        set output [new_clock_net clock_east_free_$stage]
        add_clock_buffer clock_east_free_$stage $master $x $y $input $output
        set input $output
    }
    foreach iterm $free_pins {
        $iterm connect $input
    }
}

# track buffers on the register tree
# Each clock pin joins the nearest leaf buffer of the free-running registers, beside the writer and reader
# registers.
set leaves {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^clkbuf_leaf_\\d+_${clock_port}(_regs)?\$" $name]} {
        lappend leaves $inst
    }
}
if {![llength $leaves]} {
    error "no leaf buffer of $clock_port for the track buffers' clock pins"
}
foreach iterm $sram_clock_pins {
    set box [$iterm getBBox]
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $iterm connect [[$best findITerm Y] getNet]
}

# padding of the register tree
# A chain of weak buffers between the root and the register tree brings the top's registers to the tile pins'
# arrival plus the tile's own insertion delay.
set pad_buffers {}
proc build_padding {count} {
    global pad_buffers pad_buffer root_net tree_inputs tree_x tree_y
    foreach iterm $tree_inputs {
        $iterm disconnect
    }
    set nets [lmap inst $pad_buffers {[$inst findITerm Y] getNet}]
    foreach inst $pad_buffers {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
    set pad_buffers {}
    set input $root_net
    for {set index 0} {$index < $count} {incr index} {
        set output [new_clock_net clock_pad_$index]
        set step [expr {($index + 1.0) / ($count + 1)}]
        set x [expr {2.0 + ($tree_x - 2.0) * $step}]
        set y [expr {[strip_row 14] + ($tree_y - [strip_row 14]) * $step}]
        lappend pad_buffers [add_clock_buffer clock_pad_$index $pad_buffer $x $y $input $output]
        set input $output
    }
    foreach iterm $tree_inputs {
        $iterm connect $input
    }
}

# Gaps between the tile flops and the west-arm flops, scored against their bounds: 30 ps at the fast corner,
# where the abutments leave the least room, and 100 ps at the slow one. The trunk is mostly wire and the
# padding mostly cells, so the two corners pull in opposite directions.
proc padding_score {count} {
    build_padding $count
    set figures [clock_figures]
    set score 0
    foreach corner [list $::hold_corner $::main_corner] bound {30.0 100.0} {
        set gap [expr {[dict get $figures $corner tile_registers] - [lindex [dict get $figures $corner west] 1]}]
        dict set ::padding_gaps $count $corner $gap
        set score [expr {max($score, abs($gap) / $bound)}]
    }
    return $score
}

set ::clock_tree_built 1
read_sdc [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
set probe 6
padding_score 0
padding_score $probe
set stage_delay [expr {([dict get $padding_gaps 0 $hold_corner] - [dict get $padding_gaps $probe $hold_corner]) / $probe}]
set pad_count [expr {max(0, round([dict get $padding_gaps 0 $hold_corner] / $stage_delay))}]
set best_score [padding_score $pad_count]
foreach step {1 -1} {
    while {$pad_count + $step >= 0} {
        set score [padding_score [expr {$pad_count + $step}]]
        if {$score >= $best_score} {
            break
        }
        set best_score $score
        incr pad_count $step
    }
}
build_padding $pad_count
detailed_placement

# figures of the tree before repair
set figures [clock_figures]
set handle [open $reports/cts_trunk.txt w]
puts $handle [format "padding        %d x %s, %.1f ps each at %s" $pad_count $pad_buffer $stage_delay $hold_corner]
foreach corner $corners {
    puts $handle [format "%-3s tile pins   %s ps" $corner [join [lmap value [dict get $figures $corner tiles] \
        {format %.1f $value}]]]
    puts $handle [format "%-3s tile flops  %.1f ps (view insertion %.1f)" $corner \
        [dict get $figures $corner tile_registers] [view_insertion $corner]]
    foreach group {west east} {
        lassign [dict get $figures $corner $group] low mean high
        puts $handle [format "%-3s %s flops  min %.1f mean %.1f max %.1f ps" $corner $group $low $mean $high]
    }
}
close $handle

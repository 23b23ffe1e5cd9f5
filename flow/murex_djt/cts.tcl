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

# mean location of the instances of some pins, in microns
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
        add_clock_buffer clock_pair_$pair $trunk_strong [lindex $pair_x $pair] [strip_row 6] $quad_net $pair_net
        foreach iterm [lrange $tile_clock_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            $iterm connect $pair_net
        }
    }
}

# west arm tap
# The west arm's tree hangs on the west quad beside tile 0, as the east feed hangs on the east quad, rather than
# on the root. Its registers then see the trunk's mix of wire and cell delay, as the tiles' registers do; a root
# padding of weak buffers is 1.9 times slower at SS than at FF, the trunk 1.45 times.
set west_net [new_clock_net clock_west]
set west_x [expr {([lindex $tile_x 0] + $tree_x) / 2}]
add_clock_buffer clock_west $trunk_buffer $west_x [strip_row 6] [$block findNet clock_quad_0] $west_net

# lockup latches into tile 0
# They take the west tap, which arrives with tile 0's pin, through a buffer of their own in the clock strip
# above tile 0's west edge. The west arm's rows beside them were full in an earlier build, and the legaliser
# carried a buffer put there 330 um east. From the strip alone the latches' wire runs 130 um down tile 0's west
# edge (99 ps of clock slew at TT, run r11), so a second buffer drives them from their middle, a few microns into
# the west arm, where the rows have room once the placement is legal.
set strip_net [new_clock_net clock_lockup_strip]
set lockup_x [expr {[ord::dbu_to_microns [[[[lindex $tile_clock_pins 0] getInst] getBBox] xMin]] + 2.0}]
add_clock_buffer clock_lockup_strip $trunk_buffer $lockup_x [strip_row 2] $west_net $strip_net
set tile0_lockup_pins {}
foreach iterm $lockup_clock_pins {
    if {[lindex [[$iterm getInst] getLocation] 0] < $tile_row_centre} {
        lappend tile0_lockup_pins $iterm
    }
}
lassign [centroid $tile0_lockup_pins] latch_x latch_y
set lockup_net [new_clock_net clock_lockup]
add_clock_buffer clock_lockup $trunk_buffer [expr {$latch_x - 4.0}] $latch_y $strip_net $lockup_net
foreach iterm $tile0_lockup_pins {
    $iterm connect $lockup_net
}

# output registers
# A buffer beside the last pair's buffer feeds them through the east margin, so that the long drop hangs on no
# tile's net. Their clock gate gets a short tree of its own, with a driver for each band of registers and leaf
# buffers along it.
set east_leaf_size 20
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
        # The south strip's registers lie along x, those in the east margin beside tile 7 along y, so each
        # band is cut into leaves along its longer side (one leaf for 38 registers over 94 um of the margin gave
        # 70 ps of clock slew at TT, run r12).
        set xs [lmap member $members {lindex [[[lindex $member 1] getInst] getLocation] 0}]
        set ys [lmap member $members {lindex [[[lindex $member 1] getInst] getLocation] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] \
            > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set members [lmap member $members {list [lindex [[[lindex $member 1] getInst] getLocation] $axis] \
            [lindex $member 1]}]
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
# Each buffer macro gets a leaf buffer of its own beside its clock pins, driven from the parent of the nearest
# leaf of the free-running registers. Hung on that leaf itself, the macro's pin load slowed the leaf's registers
# by up to 100 ps and its clock edge to over 200 ps at TT.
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
set macro_pins {}
foreach iterm $sram_clock_pins {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
dict for {name pins} $macro_pins {
    set box [[lindex $pins 0] getBBox]
    set pin_x [ord::dbu_to_microns [$box xMin]]
    set pin_y [ord::dbu_to_microns [$box yMin]]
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
    set tag [string map {. _ / _} $name]
    set macro_net [new_clock_net clock_$tag]
    add_clock_buffer clock_$tag [[$best getMaster] getName] $pin_x $pin_y [[$best findITerm A] getNet] $macro_net
    foreach iterm $pins {
        $iterm connect $macro_net
    }
}

# padding chains
# A chain of weak buffers between a tap and the loads that it feeds delays them by whole stages. Each chain is
# rebuilt from scratch for every count tried, its buffers spread evenly from the tap to the loads.
set pad_chains {}
proc pad_chain {prefix count input loads from to} {
    global pad_chains pad_buffer
    foreach iterm $loads {
        $iterm disconnect
    }
    if {[dict exists $pad_chains $prefix]} {
        foreach inst [dict get $pad_chains $prefix] {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    set buffers {}
    lassign $from from_x from_y
    lassign $to to_x to_y
    for {set index 0} {$index < $count} {incr index} {
        set output [new_clock_net ${prefix}_$index]
        set step [expr {($index + 1.0) / ($count + 1)}]
        lappend buffers [add_clock_buffer ${prefix}_$index $pad_buffer [expr {$from_x + ($to_x - $from_x) * $step}] \
            [expr {$from_y + ($to_y - $from_y) * $step}] $input $output]
        set input $output
    }
    dict set pad_chains $prefix $buffers
    foreach iterm $loads {
        $iterm connect $input
    }
}

# padding of the register tree or of the tiles
# The west arm's own tree is longer than a tile's, so its registers come late on the bare tap and the tiles'
# pairs take the padding instead; a positive count pads the west tap, a negative one each pair.
proc build_padding {count} {
    global west_net west_x tree_inputs tree_x tree_y
    set block [ord::get_db_block]
    pad_chain clock_pad [expr {max(0, $count)}] $west_net $tree_inputs [list $west_x [strip_row 6]] \
        [list $tree_x $tree_y]
    foreach pair {0 1 2 3} {
        set quad [$block findInst clock_quad_[expr {$pair / 2}]_buffer]
        set pair_buffer [$block findInst clock_pair_${pair}_buffer]
        pad_chain clock_pair_${pair}_pad [expr {max(0, -$count)}] [[$quad findITerm Y] getNet] \
            [list [$pair_buffer findITerm A]] [lmap value [$quad getLocation] {ord::dbu_to_microns $value}] \
            [lmap value [$pair_buffer getLocation] {ord::dbu_to_microns $value}]
    }
}

# Gaps between the tile flops and the west-arm flops, scored against their bounds: 30 ps at the fast corner,
# where the abutments leave the least room, and 100 ps at the slow one.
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
set pad_count 0
set best_score [padding_score 0]
foreach step {1 -1} {
    while {[set score [padding_score [expr {$pad_count + $step}]]] < $best_score} {
        set best_score $score
        incr pad_count $step
    }
}
set stage_delay [expr {abs([dict get $padding_gaps [expr {$pad_count + 1}] $hold_corner] \
    - [dict get $padding_gaps $pad_count $hold_corner])}]
build_padding $pad_count

# free-running registers against gated ones
# The gated registers pass the clock gate and a level of buffers more than the free-running ones. The free
# tree's root gets weak buffers of its own until the two groups' mean arrivals in the west arm meet at FF.
proc behind_gate {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[string match $::clock_gate_pattern [[$driver getMaster] getName]]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set free_root ""
foreach iterm $tree_inputs {
    if {[string match clkbuf_regs_* [[$iterm getInst] getName]]} {
        set free_root $iterm
    }
}
set free_pads 0
if {$free_root ne ""} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock_port] name pins means
    set arrivals {0 {} 1 {}}
    dict for {pin corner_times} $pins {
        if {[lindex [[[sta::sta_to_db_pin $pin] getInst] getLocation] 0] < $tile_row_centre} {
            dict lappend arrivals [behind_gate $pin] [sta::time_sta_ui [dict get $corner_times $hold_corner]]
        }
    }
    set gap [expr {[tcl::mathop::+ {*}[dict get $arrivals 1]] / [llength [dict get $arrivals 1]] \
        - [tcl::mathop::+ {*}[dict get $arrivals 0]] / [llength [dict get $arrivals 0]]}]
    set free_pads [expr {max(0, round($gap / $stage_delay))}]
    set location [lmap value [[$free_root getInst] getLocation] {ord::dbu_to_microns $value}]
    pad_chain clock_free_pad $free_pads [$free_root getNet] [list $free_root] $location $location
}

# lockup latches against the west arm
# On the west tap alone the latches arrived 150 ps before the west arm's registers (run r11), and the overall
# spread of the registers is held to 100 ps. They open on the falling edge and pass their data to tile 0 half a
# cycle later, so they can arrive with the west arm. Weak buffers go ahead of their own buffer until they come
# closest to the west arm's mean at the fast corner.
estimate_parasitics -placement
lassign [::clock_arrival::measure $clock_port] name pins means
set lockup_times {}
set west_times {}
dict for {pin corner_times} $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set time [sta::time_sta_ui [dict get $corner_times $hold_corner]]
    if {[lsearch -exact [lmap iterm $tile0_lockup_pins {$iterm getInst}] $inst] >= 0} {
        lappend lockup_times $time
    } elseif {[lindex [$inst getLocation] 0] < $tile_row_centre} {
        lappend west_times $time
    }
}
set lockup_gap [expr {[tcl::mathop::+ {*}$west_times] / [llength $west_times] \
    - [tcl::mathop::+ {*}$lockup_times] / [llength $lockup_times]}]
set lockup_pads [expr {max(0, round($lockup_gap / $stage_delay))}]
set lockup_input [[$block findInst clock_lockup_buffer] findITerm A]
pad_chain clock_lockup_pad $lockup_pads $strip_net [list $lockup_input] \
    [lmap value [[$block findInst clock_lockup_strip_buffer] getLocation] {ord::dbu_to_microns $value}] \
    [lmap value [[$block findInst clock_lockup_buffer] getLocation] {ord::dbu_to_microns $value}]

# output registers against the west arm
# Sign-off holds every register on a port path within 5% of the period of their mean, and these are mostly the
# west arm's input registers and the output registers. The east feed gets weak buffers until the east's mean
# arrival comes closest to the west arm's at both corners. On the extracted wires of run r11 the east group came
# 27 ps (SS) and 16 ps (FF) later against the west arm than this estimate gave, so the estimate is corrected
# by that much.
set east_lag {ss 27.0 ff 16.0}
set east_input [[$block findInst clock_east_buffer] findITerm A]
set east_from [lmap value [[$block findInst clock_east_feed_buffer] getLocation] {ord::dbu_to_microns $value}]
set east_to [lmap value [[$block findInst clock_east_buffer] getLocation] {ord::dbu_to_microns $value}]
proc east_score {count} {
    pad_chain clock_east_pad $count $::east_feed_net [list $::east_input] $::east_from $::east_to
    set figures [clock_figures]
    set score 0
    foreach corner $::corners {
        set gap [expr {[lindex [dict get $figures $corner west] 1] - [lindex [dict get $figures $corner east] 1] \
            - [dict get $::east_lag $corner]}]
        dict set ::east_gaps $count $corner $gap
        set score [expr {max($score, abs($gap))}]
    }
    return $score
}
set east_pads 0
set best_score [east_score 0]
while {[set score [east_score [expr {$east_pads + 1}]]] < $best_score} {
    set best_score $score
    incr east_pads
}
east_score $east_pads

# free-running output registers against the gated ones
# The three buffers of the free branch came 57 ps (SS) and 36 ps (FF) ahead of the gated output registers in
# run r12, so weak buffers go ahead of them until the two groups' means meet at the fast corner. The scan
# outputs' lockup latches on the same branch open on the falling edge and are not counted.
set east_free_pads 0
if {[llength $free_pins]} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock_port] name pins means
    set free_insts [lmap iterm $free_pins {$iterm getInst}]
    set free_times {}
    set gated_times {}
    dict for {pin corner_times} $pins {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[lindex [$inst getLocation] 0] < $tile_row_centre} {
            continue
        }
        set time [sta::time_sta_ui [dict get $corner_times $hold_corner]]
        if {[lsearch -exact $free_insts $inst] >= 0} {
            if {[[$inst getMaster] getName] ne $lockup_latch} {
                lappend free_times $time
            }
        } else {
            lappend gated_times $time
        }
    }
    set east_free_gap [expr {[tcl::mathop::+ {*}$gated_times] / [llength $gated_times] \
        - [tcl::mathop::+ {*}$free_times] / [llength $free_times]}]
    set east_free_pads [expr {max(0, round($east_free_gap / $stage_delay))}]
    set free_location [lmap value [[$block findInst clock_east_free_0_buffer] getLocation] {ord::dbu_to_microns $value}]
    pad_chain clock_east_free_pad $east_free_pads $east_net \
        [list [[$block findInst clock_east_free_0_buffer] findITerm A]] $free_location $free_location
}
detailed_placement

# figures of the tree before repair
set figures [clock_figures]
set handle [open $reports/cts_trunk.txt w]
puts $handle [format "padding        west %d, each pair %d x %s, %.1f ps each at %s" [expr {max(0, $pad_count)}] \
    [expr {max(0, -$pad_count)}] $pad_buffer $stage_delay $hold_corner]
puts $handle [format "free padding   %d x %s" $free_pads $pad_buffer]
puts $handle [format "east padding   %d x %s" $east_pads $pad_buffer]
puts $handle [format "east free pad  %d x %s" $east_free_pads $pad_buffer]
puts $handle [format "lockup padding %d x %s, %.1f ps before it at %s" $lockup_pads $pad_buffer $lockup_gap $hold_corner]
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

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# instances of one master, in name order
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# Rows that overlap a box are cut back to whole sites outside it.
proc remove_rows {box} {
    lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set step [$row getSpacing]
        set left [$bounds xMin]
        set right [$bounds xMax]
        set y [$bounds yMin]
        odb::dbRow_destroy $row
        set sites [expr {($x0 - $left) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$left $site $left $y $orient HORIZONTAL $sites $step
        }
        set start [expr {$left + (($x1 - $left + $step - 1) / $step) * $step}]
        set sites [expr {($right - $start) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$start $site $start $y $orient HORIZONTAL $sites $step
        }
    }
}

# tile row
# Every tile is placed R0, so that each east pin faces its neighbour's west pin across the channel.
set tiles [instances_of $tile_cell]
foreach inst $tiles x $tile_left {
    place_fixed $inst $x $tile_bottom R0
}

# Channels between the tiles hold wires only. The east margin keeps its rows for the output registers and
# their repeaters, between tile 7's east pins and the ranked-jet pins below it.
remove_rows [list $west_right $tile_bottom $tile_right $tile_top]

# track buffers
# Lanes 0 to 3 take the lower row and 4 to 7 the upper one, west to east. The macro's pins are on its west
# edge, so every second one is mirrored to face the logic column that it shares with its neighbour.
set srams [instances_of $sram_cell]
foreach inst $srams {
    set lane [regsub -all {\D} [$inst getName] {}]
    set row [expr {$lane / 4}]
    set position [expr {$lane % 4}]
    set x [lindex $sram_left $position]
    set y [lindex $sram_bottom $row]
    place_fixed $inst $x $y [expr {$position % 2 ? "R0" : "MY"}]
    remove_rows [list [expr {$x - $sram_halo}] [expr {$y - $sram_halo}] \
        [expr {$x + $sram_width + $sram_halo}] [expr {$y + $sram_height + $sram_halo}]]
}

# notch
# The track-link receiver owns this corner, so it gets no cells and no wires on any layer. Rows end with the
# south arm's core, a margin below the notch.
remove_rows [list $west_right $arm_top $core_right $core_top]
create_blockage -region $notch
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}[lmap value $notch {dbu $value}]
    }
}

# pin slots
# Pins take every second track and keep 0.1 um clear of the M5 and M6 strap pairs that the grid will draw.
proc strap_bands {strap start end} {
    set bands {}
    set first [expr {$start + [dict get $strap -offset] - [dict get $strap -width] / 2}]
    set span [expr {2 * [dict get $strap -width] + [dict get $strap -spacing]}]
    for {set edge $first} {$edge < $end} {set edge [expr {$edge + [dict get $strap -pitch]}]} {
        lappend bands [list [expr {$edge - 0.1}] [expr {$edge + $span + 0.1}]]
    }
    return $bands
}
set bands(M4) {}
set bands(M5) [strap_bands $m5_strap $core_left $core_right]
set bands(M6) [strap_bands $m6_strap $core_bottom $core_top]

proc slots {layer low high} {
    global bands
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set found {}
    for {set index 0} {$index < [llength $tracks]} {incr index 2} {
        set position [ord::dbu_to_microns [lindex $tracks $index]]
        if {$position < $low || $position > $high} {
            continue
        }
        set clear 1
        foreach band $bands($layer) {
            if {$position > [lindex $band 0] && $position < [lindex $band 1]} {
                set clear 0
            }
        }
        if {$clear} {
            lappend found [list $position $layer]
        }
    }
    return $found
}

# Spread ports evenly over slots and draw each pin inward from an edge: west, south and north are die edges,
# and east is the west arm's face on the notch.
set pin_depth 0.24
set pin_width(M4) 0.024
set pin_width(M5) 0.024
set pin_width(M6) 0.032
proc place_ports {ports slots edge} {
    global pin_depth pin_width die_right die_top notch
    set slots [lsort -real -index 0 $slots]
    set count [llength $ports]
    if {$count > [llength $slots]} {
        error "$count pins do not fit in [llength $slots] slots on the $edge edge"
    }
    set block [ord::get_db_block]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]] position layer
        set half [expr {$pin_width($layer) / 2}]
        switch $edge {
            west {set box [list 0 [expr {$position - $half}] $pin_depth [expr {$position + $half}]]}
            east {
                set face [lindex $notch 0]
                set box [list [expr {$face - $pin_depth}] [expr {$position - $half}] $face [expr {$position + $half}]]
            }
            south {set box [list [expr {$position - $half}] 0 [expr {$position + $half}] $pin_depth]}
            north {set box [list [expr {$position - $half}] [expr {$die_top - $pin_depth}] [expr {$position + $half}] $die_top]}
        }
        set bterm [$block findBTerm [lindex $ports $index]]
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}[lmap value $box {dbu $value}]
        $pin setPlacementStatus FIRM
    }
}

# tracks on the west arm's face beside the notch, lane 0 at the south
set ports [concat [port_bits trk_first] [port_bits trk_bx]]
set track_bits [port_bits trk_data]
set valid_bits [port_bits trk_valid]
for {set lane 0} {$lane < [llength $valid_bits]} {incr lane} {
    lappend ports [lindex $valid_bits $lane] {*}[lrange $track_bits [expr {64 * $lane}] [expr {64 * $lane + 63}]]
}
set low [expr {[lindex $notch 1] + 0.5}]
place_ports $ports [concat [slots M4 $low $core_top] [slots M6 $low $core_top]] east

# jets on the west arm's north edge
set ports [concat [port_bits jet_first] [port_bits jet_bx] [port_bits jet_data]]
place_ports $ports [slots M5 $core_left $west_right] north

# ranked jets and the tile row's scan chains below tile 7
set last_tile [lindex $tiles end]
set low [ord::dbu_to_microns [[$last_tile getBBox] xMin]]
set high [ord::dbu_to_microns [[$last_tile getBBox] xMax]]
set ports [concat [port_bits rjet_valid] [port_bits rjet_bx] [port_bits rjet_data] [lrange [port_bits scan_out] 0 3]]
place_ports $ports [slots M5 $low $high] south

# west edge
# The clock and the core reset enter at the arms' junction, the scan controls and the clk chains below it, and
# the ring with its own chain above it, where the ring runs along the edge.
set junction [expr {$tile_top + ($arm_top - $tile_top) / 2}]
place_ports [list clk rst_n] [slots M4 [expr {$junction - 1}] [expr {$junction + 1}]] west
set ports [concat [lrange [port_bits scan_in] 0 3] scan_en test_mode]
place_ports $ports [slots M4 [expr {$tile_bottom + 20}] [expr {$tile_top - 20}]] west
set ports [list cfg_clk cfg_rst_n cfg_in cfg_shift cfg_update cfg_out [lindex [port_bits scan_in] 4] [lindex [port_bits scan_out] 4]]
place_ports $ports [slots M4 [expr {$arm_top + 20}] [expr {$core_top - 20}]] west

# tie cells
# Synthesis leaves one tie-high cell for the whole block, whose net runs from the reset synchronisers to every
# SRAM's write mask (4.95 ns of slew at the synchronisers, run r11). Each load gets a tie cell of its own.
lassign $tie_high tie_cell tie_pin
set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
repair_tie_fanout $tie_library/$tie_cell/$tie_pin

# The new cells stand on their loads' pins, off the rows, so the global placer places them like the rest.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tie_cell} {
        $inst setPlacementStatus UNPLACED
    }
}

# SDFHx1 has the plain flop's CLK, D and QN, so the swap keeps every functional net and SE joins the scan enable.
proc scan_swap {} {
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $::scan_flop]
    set enable [[$block findBTerm $::scan_enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::plain_flops} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    return $swapped
}

# clock gates shift with their registers, so SE leaves its tie cell for the scan enable
proc scan_gates {} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $::scan_enable_port] getNet]
    set joined 0
    foreach inst [$block getInsts] {
        if {![string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm SE]
        set tie [$pin getNet]
        $pin disconnect
        $pin connect $enable
        if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
            set driver [[lindex [$tie getITerms] 0] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie
        }
        incr joined
    }
    return $joined
}

# clock port that a register's clock pin is driven from, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [$driver getMaster]
        set next ""
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$master findMTerm $pin] ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# end of a chain segment: a port, or a scan pin of a hardened block
proc scan_terminal {block name} {
    if {[string first / $name] >= 0} {
        set term [$block findITerm $name]
        return [list $term [$term getBBox]]
    }
    set term [$block findBTerm $name]
    return [list $term [[lindex [$term getBPins] 0] getBBox]]
}

# Chains are cut by location after global placement. The flops of one clock are split into horizontal bands,
# one per chain in the order of the chains' scan_in pins, and each band is walked in columns from west to east,
# up one column and down the next. A chain that names an instance pattern takes only the flops that match it,
# and the others leave those out. Each chain leaves through a lockup latch that opens on the low phase, so the
# next chain segment gets half a period of hold margin.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set latch_master [[ord::get_db] findMaster $::lockup_latch]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $::scan_flop_pattern [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            dict lappend flops [clock_source [$inst findITerm CLK]] [list $inst $x $y]
        }
    }

    set chains {}
    set patterns {}
    foreach chain $::scan_chains {
        lassign $chain scan_in scan_out clock pattern
        lassign [scan_terminal $block $scan_in] term box
        lappend chains [list $scan_in $scan_out $clock [$box yMin] $pattern]
        if {$pattern ne ""} {
            lappend patterns $pattern
        }
    }
    set chains [lsort -integer -index 3 $chains]

    set report {}
    foreach group [lsort -unique [lmap chain $chains {list [lindex $chain 2] [lindex $chain 4]}]] {
        lassign $group clock pattern
        set members {}
        foreach chain $chains {
            if {[lindex $chain 2] eq $clock && [lindex $chain 4] eq $pattern} {
                lappend members $chain
            }
        }
        set pool {}
        foreach entry [dict get $flops $clock] {
            set name [[lindex $entry 0] getName]
            set matched ""
            foreach candidate $patterns {
                if {[string match $candidate $name]} {
                    set matched $candidate
                }
            }
            if {$matched eq $pattern} {
                lappend pool $entry
            }
        }
        set pool [lsort -integer -index 2 $pool]
        set count [llength $members]
        set size [expr {int(ceil(double([llength $pool]) / $count))}]
        foreach chain $members {
            lassign $chain scan_in scan_out
            set band [lrange $pool 0 [expr {$size - 1}]]
            set pool [lrange $pool $size end]

            set columns [expr {max(1, int(round(sqrt([llength $band] / 8.0))))}]
            set band [lsort -integer -index 1 $band]
            set per_column [expr {int(ceil(double([llength $band]) / $columns))}]
            set order {}
            for {set column 0} {$column < $columns} {incr column} {
                set part [lrange $band [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
                set part [lsort -integer -index 2 $part]
                if {$column % 2} {
                    set part [lreverse $part]
                }
                lappend order {*}$part
            }

            if {[string first / $scan_in] >= 0} {
                set net [[$block findITerm $scan_in] getNet]
            } else {
                set net [port_net $block $scan_in]
            }
            set start_net $net
            foreach entry $order {
                set inst [lindex $entry 0]
                [$inst findITerm SI] connect $net
                set output [$inst findITerm QN]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan"]
                    $output connect $net
                }
            }

            lassign [scan_terminal $block $scan_out] out_term pin_box
            set old [$out_term getNet]
            if {$old ne "NULL"} {
                $out_term disconnect
                # A port tied low in the RTL lends its name to the constant net, which may also feed other
                # logic. Renamed, the net no longer writes out as the port in the netlist. A port that the
                # RTL drove from a block's scan output leaves its name on the net that now starts a segment.
                if {[$old getName] eq $scan_out} {
                    set suffix [expr {$old eq $start_net ? "chain" : "tie"}]
                    $old rename "[string map {[ _ ] {} / _} $scan_out]_$suffix"
                }
                remove_dangling $old
            }
            set tag [string map {[ _ ] {} / _} $scan_out]
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$tag"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
            set out_net [odb::dbNet_create $block "scan_lockup_${tag}_q"]
            [$latch findITerm Q] connect $out_net
            $out_term connect $out_net
            set core [$block getCoreArea]
            set x [expr {min([$pin_box xMin], [$core xMax] - [$latch_master getWidth] - 2 * [$latch_master getHeight])}]
            $latch setLocation [expr {max($x, [$core xMin])}] [$pin_box yMin]
            $latch setPlacementStatus PLACED
            lappend report [list $scan_in $scan_out [llength $order]]
        }
    }
    return $report
}

# a net left without loads, and the tie cells or buffers that only drove it
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set loaded 1
            } else {
                lappend inputs [$iterm getNet]
            }
        }
        if {!$loaded} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                remove_dangling $input
            }
        }
    }
}

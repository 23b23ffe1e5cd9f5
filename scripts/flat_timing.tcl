if {[catch {

source [file join [file dirname [info script]] flat_setup.tcl]

# worst slack and violating endpoints of a path group, or of all groups
proc group_slack {side {group ""}} {
    set options [list -path_delay $side -endpoint_path_count 1]
    if {$group ne ""} {
        lappend options -path_group $group
    }
    set worst ""
    foreach end [find_timing_paths {*}$options -group_path_count 1] {
        if {$worst eq "" || [$end slack] < $worst} {
            set worst [$end slack]
        }
    }
    set violators {}
    foreach end [find_timing_paths {*}$options -group_path_count 10000000 -slack_max 0] {
        if {[$end slack] < 0} {
            dict set violators [get_full_name [$end pin]] 1
        }
    }
    return [list $worst [dict size $violators]]
}

proc ps {seconds} {
    if {$seconds eq ""} {
        return "-"
    }
    format %.1f [expr {$seconds * 1e12}]
}

# all endpoints
set rows {}
set failures {}
set row [list all]
foreach side {max min} {
    lassign [group_slack $side] worst count
    if {$worst eq ""} {
        error "no timed paths"
    }
    set endpoint_count [sta::endpoint_violation_count $side]
    if {$endpoint_count != $count} {
        error "$endpoint_count $side violators by the timer, $count by path"
    }
    lappend row [ps $worst] $count
    if {$count > 0} {
        lappend failures "$count [expr {$side eq "max" ? "setup" : "hold"}] violators"
    }
}
lappend rows $row

# crossings
foreach crossing $crossings {
    set name [dict get $crossing_names $crossing]
    set row [list $name]
    foreach side {max min} {
        lassign [group_slack $side $name] worst count
        lappend row [ps $worst] $count
    }
    if {[lindex $row 1] eq "-" && ([string match tile*_tile* $name] || [string match scan_en_* $name])} {
        error "no paths from [lindex $crossing 0] to [lindex $crossing 1]"
    }
    lappend rows $row
}

# reports
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 > $out_dir/hold.rpt
report_checks -path_delay max -group_path_count 20 -slack_max 0 -format end -digits 1 > $out_dir/setup_violators.rpt
report_checks -path_delay min -group_path_count 20 -slack_max 0 -format end -digits 1 > $out_dir/hold_violators.rpt

if {[llength $incomplete(tile)]} {
    lappend failures "[llength $incomplete(tile)] tile drivers without full parasitics"
}
if {$top_spef eq "none"} {
    set top_wires "no parasitics for the top's wires"
} else {
    set top_wires "top parasitics from $top_spef"
    if {[llength $incomplete(top)]} {
        lappend failures "[llength $incomplete(top)] top drivers without full parasitics"
    }
}

# summary
set handle [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $handle] -> peak_kb
close $handle
set lines {}
lappend lines "flat timing of murex_djt, corner $corner, constraints [join $sdc_files { }]"
lappend lines "top netlist $top_netlist, tile netlist $tile_netlist"
lappend lines "tile parasitics $tile_spef, $top_wires"
lappend lines "drivers without full parasitics: [llength $incomplete(tile)] in tiles, [llength $incomplete(top)] in the top"
lappend lines "port budgets from [join [lmap {clock pin} $references {string cat [get_full_name $pin] " ($clock)"}] {, }]"
lappend lines ""
lappend lines [format "%-12s %12s %10s %12s %10s" group setup_ps violators hold_ps violators]
foreach row $rows {
    lappend lines [format "%-12s %12s %10s %12s %10s" {*}$row]
}
lappend lines ""
lappend lines [format "run time %.0f s, peak memory %.2f GB" [sta::elapsed_run_time] [expr {$peak_kb / 1048576.0}]]
foreach failure $failures {
    lappend lines "failed: $failure"
}
lappend lines [expr {[llength $failures] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
set handle [open $out_dir/summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $failures]} {
    exit 1
}

} error]} {
    puts $::errorInfo
    puts "FLAT TIMING FAIL"
    exit 1
}

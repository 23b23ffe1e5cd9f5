if {[catch {

# sample of tile pins
# Tile 7's east outputs feed the output registers, tile 3's feed tile 4, and the west inputs of tiles 7 and 3 come
# from tiles 6 and 2. The last four of tile 3 are the timed outputs with the longest wires from the tile's output
# buffer to the pin (9.7 to 11.7 fF in run r13), after load_east_first.
set sample {
    u_tile7/merge_east_data[0] u_tile7/merge_east_data[77] u_tile7/merge_east_data[154]
    u_tile7/merge_east_data[231] u_tile7/merge_east_data[307] u_tile7/merge_east_valid u_tile7/merge_east_bx[2]
    u_tile3/merge_east_data[0] u_tile3/merge_east_valid u_tile3/trk_east_first u_tile3/trk_east_data[0]
    u_tile3/load_east_first u_tile3/load_east_data[2] u_tile3/trk_east_data[304] u_tile3/load_east_data[40]
    u_tile3/trk_east_data[59]
    u_tile7/trk_west_first u_tile7/trk_west_last u_tile7/trk_west_data[0] u_tile7/trk_west_data[319]
    u_tile7/load_west_first u_tile7/load_west_data[0] u_tile7/merge_west_data[100] u_tile7/cone_west_r2[0]
    u_tile3/trk_west_first u_tile3/trk_west_data[0] u_tile3/load_west_first u_tile3/load_west_data[159]
}

# flat session, or the tiles by their timing model
if {![info exists ::env(TILE_MODEL)] || $::env(TILE_MODEL) eq ""} {
    source [file join [file dirname [info script]] flat_setup.tcl]
    set session flat
    foreach scope {tile top} {
        if {[llength $incomplete($scope)]} {
            error "[llength $incomplete($scope)] $scope drivers without full parasitics"
        }
    }
} else {
    foreach name {CORNER SDC_FILES TOP_NETLIST TOP_SPEF REFERENCE_FILE OUT_DIR} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    source $::env(FLOW_DIR)/settings.tcl
    set session model
    set corner $::env(CORNER)
    set corner_name [string tolower $corner]
    if {$corner_name ni $corners} {
        error "corner $corner is not one of [string toupper $corners]"
    }
    set sdc_files $::env(SDC_FILES)
    set tile_model $::env(TILE_MODEL)
    set reference_file $::env(REFERENCE_FILE)
    set out_dir $::env(OUT_DIR)
    file mkdir $out_dir

    # inputs
    set libraries [concat [corner_libs $corner_name] [list $tile_model $kit/lib/NLDM/$sram_cell.lib]]
    foreach file [concat $libraries [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $reference_file] $sdc_files] {
        if {![file isfile $file] || ![file readable $file]} {
            error "missing input $file"
        }
    }

    suppress_msg 1212
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $::env(TOP_NETLIST)
    link_design murex_djt
    for {set k 0} {$k < 8} {incr k} {
        set instance [get_cells -quiet u_tile$k]
        if {[llength $instance] != 1 || [get_property $instance ref_name] ne "djt_tile"
                || [[$instance cell] liberty_cell] eq "NULL"} {
            error "u_tile$k is not an instance of the djt_tile model"
        }
    }
    read_spef $::env(TOP_SPEF)

    # constraints
    # The port budgets count from the reference pin of the flat session (scripts/flat_reference.tcl).
    set handle [open $reference_file]
    set references {}
    foreach line [split [string trim [read $handle]] \n] {
        regexp {^(\S+) (.+)$} $line -> clock name
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "reference pin $name of $clock is not in the top netlist"
        }
        dict set references $clock $pin
    }
    close $handle

    proc reference_of {clock} {
        if {![dict exists $::references $clock]} {
            error "no reference pin for $clock in $::reference_file"
        }
        return [list -clock $clock -reference_pin [dict get $::references $clock]]
    }

    set ::clock_tree_built 1
    foreach sdc $sdc_files {
        set handle [open $sdc]
        set text [read $handle]
        close $handle
        if {[regsub -all {\[at_mean_arrival (\S+)\]} $text {[reference_of \1]} text]} {
            set sdc $out_dir/[file tail $sdc]
            set handle [open $sdc w]
            puts -nonewline $handle $text
            close $handle
        }
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    # A sample net without parasitics would be timed as an ideal wire.
    report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
    set handle [open $out_dir/annotation.rpt]
    set unannotated [lmap line [split [read $handle] \n] {string trim $line}]
    close $handle
    foreach name $sample {
        foreach other [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]]] {
            if {[get_full_name $other] in $unannotated} {
                error "[get_full_name $other] on the net of $name has no parasitics"
            }
        }
    }
}

# worst setup and hold path through each pin
# A pin of a tile instance is no timing point in the flat session, so both sessions are compared by the slack of
# the worst path through it.
proc worst_through {pin side} {
    set worst ""
    foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

set lines {}
foreach name $sample {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "no pin $name"
    }
    set row [list $name]
    foreach side {max min} {
        set end [worst_through $pin $side]
        if {$end eq ""} {
            lappend row - -
        } else {
            lappend row [format %.2f [expr {[$end slack] * 1e12}]] [get_full_name [$end pin]]
        }
    }
    lappend lines [join $row]
}
set handle [open $out_dir/slack.txt w]
puts $handle [join $lines \n]
close $handle

set handle [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $handle] -> peak_kb
close $handle
puts [format "%s session at %s: %d pins, run time %.0f s, peak memory %.2f GB" $session $corner [llength $lines] \
    [sta::elapsed_run_time] [expr {$peak_kb / 1048576.0}]]

} error]} {
    puts $::errorInfo
    puts "VIEW AGREEMENT SESSION FAIL"
    exit 1
}

foreach name {CORNER SDC_FILES TOP_NETLIST TILE_NETLIST TILE_SPEF TOP_SPEF REFERENCE_FILE OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
source $::env(FLOW_DIR)/settings.tcl

set corner $::env(CORNER)
set corner_name [string tolower $corner]
if {$corner_name ni $corners} {
    error "corner $corner is not one of [string toupper $corners]"
}
set sdc_files $::env(SDC_FILES)
set top_netlist $::env(TOP_NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set top_spef $::env(TOP_SPEF)
set reference_file $::env(REFERENCE_FILE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set tile_count 8
set tiles {}
for {set k 0} {$k < $tile_count} {incr k} {
    lappend tiles u_tile$k
}

# inputs
# The buffer macro has a typical view only. The constraints derate it.
set libraries [concat [corner_libs $corner_name] [list $kit/lib/NLDM/$sram_cell.lib]]
set inputs [concat $libraries [list $top_netlist $tile_netlist $tile_spef $reference_file] $sdc_files]
if {$top_spef ne "none"} {
    lappend inputs $top_spef
}
foreach file $inputs {
    if {![file isfile $file] || ![file readable $file]} {
        error "missing input $file"
    }
}

# libraries
# the kit's Liberty has timing groups on output ports, which are harmless
suppress_msg 1212
foreach library $libraries {
    read_liberty $library
}

# netlists
read_verilog $tile_netlist
read_verilog $top_netlist
link_design murex_djt

# Physical cells (fillers, taps) have no Liberty and are linked as empty black boxes. A black box with pins is
# a cell that is missing from the libraries.
set unlinked {}
set libraries_found [sta::library_iterator]
while {[$libraries_found has_next]} {
    set library [$libraries_found next]
    foreach cell [$library find_cells_matching * 0 0] {
        if {![$cell is_leaf] || [$cell liberty_cell] ne "NULL"} {
            continue
        }
        set ports [$cell port_iterator]
        if {[$ports has_next]} {
            lappend unlinked [$cell name]
        }
        $ports finish
    }
}
$libraries_found finish
if {[llength $unlinked]} {
    error "cells without Liberty or netlist: [join $unlinked {, }]"
}
foreach tile $tiles {
    set instance [get_cells -quiet $tile]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "djt_tile"} {
        error "$tile is not an instance of djt_tile"
    }
}

# parasitics
# The top's file goes first. A tile's file, read under its instance, joins its port nets onto the top's, and a
# later top file would replace the joined networks.
if {$top_spef ne "none"} {
    read_spef $top_spef
}
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# annotation
# Drivers with no load (dummy clock loads, unused macro outputs) are left out. A net counts for a tile when the
# driver and every load are inside it, otherwise for the top.
proc leaf_loads {pin} {
    set loads {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            lappend loads [get_full_name $other]
        }
    }
    $connected finish
    return $loads
}

report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set handle [open $out_dir/annotation.rpt]
set annotation [read $handle]
close $handle
set incomplete(tile) {}
set incomplete(top) {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin eq "NULL"} {
        error "annotation report names $name, which is no pin"
    }
    set loads [leaf_loads $pin]
    if {![llength $loads]} {
        continue
    }
    set scope top
    if {[regexp {^(u_tile\d+)/} $name -> tile]} {
        set scope tile
        foreach load $loads {
            if {![string match $tile/* $load]} {
                set scope top
            }
        }
    }
    lappend incomplete($scope) $name
}
set handle [open $out_dir/annotation_incomplete.txt w]
foreach scope {tile top} {
    foreach name $incomplete($scope) {
        puts $handle "$scope $name"
    }
}
close $handle
puts "incompletely annotated drivers: [llength $incomplete(tile)] in tiles, [llength $incomplete(top)] in the top"

# constraints
# The port delays count from a register near the mean clock arrival. Sign-off picks it in the top alone, where the
# tiles and buffer macros are black boxes, and here every register of the flat netlist would count. The pin that
# sign-off's helper picks in the top alone (scripts/flat_reference.tcl) is put in place of the helper's call.
set handle [open $reference_file]
set references {}
foreach line [split [string trim [read $handle]] \n] {
    regexp {^(\S+) (.+)$} $line -> clock name
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "reference pin $name of $clock is not in the flat netlist"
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

# registers of clk by tile and top
# A buffer macro is no register of the tree, but its paths count with the top's registers, through its clock
# pins and the inputs they check.
foreach group [concat $tiles top] {
    set registers($group) {}
    set capture($group) {}
}
foreach pin [all_registers -clock_pins -clock clk] {
    if {[[[$pin instance] cell] name] eq $sram_cell} {
        continue
    }
    set group top
    regexp {^(u_tile\d+)/} [get_full_name $pin] -> group
    lappend registers($group) $pin
}
foreach pin [all_registers -data_pins -clock clk] {
    set group top
    regexp {^(u_tile\d+)/} [get_full_name $pin] -> group
    lappend capture($group) $pin
}
array set launch [array get registers]
set macros [get_cells -quiet -filter "ref_name == $sram_cell" *]
foreach pin [get_pins -quiet -of_objects $macros] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    if {[llength [get_property $pin clocks]]} {
        lappend launch(top) $pin
    } else {
        lappend capture(top) $pin
    }
}
foreach group [concat $tiles top] {
    if {![llength $launch($group)] || ![llength $capture($group)]} {
        error "no registers of clk found in $group"
    }
}

# path groups across the hierarchy
set crossings {}
for {set k 0} {$k < $tile_count - 1} {incr k} {
    lappend crossings [list u_tile$k u_tile[expr {$k + 1}]]
}
foreach tile $tiles {
    lappend crossings [list top $tile] [list $tile top]
}
foreach crossing $crossings {
    lassign $crossing from to
    set name [string map {u_ {}} ${from}_$to]
    dict set crossing_names $crossing $name
    group_path -name $name -from $launch($from) -to $capture($to)
}

# scan enable in shift
# It is timed from its port into the top's registers and into each tile, the last ones after seven feedthroughs.
if {[lsearch -glob $sdc_files *.shift.sdc] >= 0} {
    foreach group [concat top $tiles] {
        set crossing [list scan_en $group]
        set name [string map {u_ {}} scan_en_$group]
        lappend crossings $crossing
        dict set crossing_names $crossing $name
        group_path -name $name -from [get_ports scan_en] -to $capture($group)
    }
}

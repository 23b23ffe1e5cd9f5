if {[catch {

foreach name {CORNER SDC_FILES TOP_DB TOP_SPEF OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
source $::env(FLOW_DIR)/settings.tcl

set corner_name [string tolower $::env(CORNER)]
if {$corner_name ni $corners} {
    error "corner $::env(CORNER) is not one of [string toupper $corners]"
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# the top as sign-off sees it, with the tiles and buffer macros by their Liberty
suppress_message STA 1212
foreach library [concat [corner_libs $corner_name] [dict get $macro_libs $corner_name]] {
    read_liberty $library
}
read_db $::env(TOP_DB)
if {$::env(TOP_SPEF) ne "none"} {
    read_spef $::env(TOP_SPEF)
}
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}

# reference pins
# The helper is asked again after the constraints, with the tree and parasitics in place.
set lines {}
foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
        continue
    }
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "no reference pin for [get_name $clock]: $words"
    }
    lappend lines "[get_name $clock] [get_full_name [lindex $words $at+1]]"
}
set handle [open $out_dir/reference.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

} error]} {
    puts $::errorInfo
    exit 1
}

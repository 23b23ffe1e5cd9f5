source $::env(FLOW_DIR)/common.tcl

set out $::env(HANDOFF_DIR)
file mkdir $out
set corners {ss tt ff}
open_stage $::env(HANDOFF_DB)

# A placed tile has no global routes yet, which the hand-off's estimate needs, so its wires are estimated from
# the placement. Its clock is ideal.
estimate_parasitics -placement

# one model per corner, with the supplies dropped and the area closed as in the hand-off
# With every corner in one session the fast models get the slow clock-to-output. They serve only the top's
# floorplan and grid stages, which time nothing, and must never stand in for the hand-off's models.
foreach corner $corners {
    set model $out/${design}_$corner_tag($corner).lib
    write_timing_model -scene $corner -library_name ${design}_$corner_tag($corner) -cell_name $design $model.tmp
    set handle [open $model.tmp]
    set text [read $handle]
    close $handle
    regsub -all {\n *pin\("(VDD|VSS)"\) \{[^\}]*\}} $text {} text
    regsub {(\n *area : [0-9.eE+-]+) *\n} $text "\\1;\n" text
    set handle [open $model.tmp w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $model.tmp $model
}

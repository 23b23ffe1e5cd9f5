read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set out $::env(FAULT_DIR)

# Each fault is undone after its database is written, so that every database has one fault only.

# tile 3 one micron east, off the track period
set tile [$block findInst u_tile3]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + [ord::microns_to_dbu 1.0]}] $y
$tile setPlacementStatus FIRM
write_db $out/moved.odb
$tile setPlacementStatus PLACED
$tile setLocation $x $y
$tile setPlacementStatus FIRM

# buffer 0 upright in its own box, its pins turned away from its logic column
set buffer [$block findInst u_ram0.u_macro]
set orient [$buffer getOrient]
set box [$buffer getBBox]
set x [$box xMin]
set y [$box yMin]
$buffer setPlacementStatus PLACED
$buffer setOrient R0
$buffer setLocation $x $y
$buffer setPlacementStatus FIRM
write_db $out/turned.odb
$buffer setPlacementStatus PLACED
$buffer setOrient $orient
$buffer setLocation $x $y
$buffer setPlacementStatus FIRM

# the notch open on M5
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_db $out/notch_open.odb

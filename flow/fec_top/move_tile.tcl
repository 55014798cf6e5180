# A copy of the floorplan with u_tile3 moved 3 um east, for the test of the floorplan check

read_db $::env(TOP_RESULTS)/2_floorplan.odb
set tile [[ord::get_db_block] findInst u_tile3]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr { $x + 3000 }] $y
write_db $::env(BAD_DB)

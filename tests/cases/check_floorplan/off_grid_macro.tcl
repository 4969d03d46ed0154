# One macro moved down by a cell row, off the row grid.
set macro [[ord::get_db_block] findInst u_bank3_high.u_macro]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y - [ord::microns_to_dbu 0.27]}]
$macro setPlacementStatus FIRM

# One macro moved onto its neighbour in the same row.
set block [ord::get_db_block]
set moved [$block findInst u_bank1_low.u_macro]
set fixed [$block findInst u_bank0_low.u_macro]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$fixed getLocation]
$moved setPlacementStatus FIRM

# The westmost M5 VDD strap over one macro taken out.
set block [ord::get_db_block]
set box [[$block findInst u_bank0_low.u_macro] getBBox]
set column {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    set layer [$wire getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M5" && [$wire xMin] >= [$box xMin] &&
        [$wire xMax] <= [$box xMax]} {
      if {$column eq {} || [$wire xMin] < $column} {
        set column [$wire xMin]
      }
    }
  }
}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    set layer [$wire getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M5" && [$wire xMin] == $column} {
      odb::dbSBox_destroy $wire
    }
  }
}

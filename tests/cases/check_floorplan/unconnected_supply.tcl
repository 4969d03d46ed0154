# One macro's power pin taken off the supply net.
set macro [[ord::get_db_block] findInst u_bank2_high.u_macro]
foreach iterm [$macro getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}

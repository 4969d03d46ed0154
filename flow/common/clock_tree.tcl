# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5
# (19 ohm/um), so the builder would size the tree for wires three times too slow.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced apart from the registers.
# Their clock pins are taken off the clock net here and hung on the finished tree by
# macro_clocks.tcl, wclk early and rclk at the registers' arrival.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}

# CLOCK GATES
# Synthesis maps every gate to ICGx1, which drives the root buffer of a gated tree of 128 to
# 384 registers slowly. The stronger gate takes 11 ps off the slice's insertion.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
  }
}

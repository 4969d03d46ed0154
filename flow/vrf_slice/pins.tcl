source [file join $::env(REPO_DIR) flow common edge_pins.tcl]
source [file join $::env(REPO_DIR) flow vrf_slice plan.tcl]

# NORTH: BANK READS
# Each bank's read enable, row and tags sit above its own macro column.
for {set bank 0} {$bank < 4} {incr bank} {
  set names [list "read_enable\[$bank\]"]
  foreach bus {read_row read_collector read_slots} {
    set bits [bus_bits $bus]
    set width [expr {[llength $bits] / 4}]
    lappend names {*}[lrange $bits [expr {$bank * $width}] [expr {($bank + 1) * $width - 1}]]
  }
  place_edge_pins $names north $bank_x($bank) [expr {$bank_x($bank) + $macro_width}]
}

# NORTH: CLOCK, SELECT AND WRITE CONTROL
set centre [expr {([ord::dbu_to_microns [[$block getDieArea] xMax]]) / 2}]
place_edge_pins clk north [expr {$centre - 0.1}] [expr {$centre + 0.1}]

set select_names [concat [bus_bits select_valid] [bus_bits select_collector] [bus_bits select_zero]]
place_edge_pins $select_names north [expr {$bank_x(1) + $macro_width + 1}] [expr {$centre - 1}]

place_edge_pins [bus_bits reset] north [expr {$centre + 1}] [expr {$bank_x(2) - 1}]

# SOUTH: OPERANDS, WRITE DATA AND HANDSHAKES
# Bit i of the three operands and of the write data sit together, lane by lane, and each
# lane's write mask bit sits in the middle of its lane. The dispatch and write handshakes
# and the write bank and row come from the top's south ports and sit in the middle of the
# edge, beside the write register. On the north edge the write row crossed the slice twice,
# once in the top's channel and once inside the slice.
set operand0 [bus_bits operand0]
set operand1 [bus_bits operand1]
set operand2 [bus_bits operand2]
set write_data [bus_bits write_data]
set lane_mask [bus_bits write_lane_mask]
set lane_bits [expr {[llength $write_data] / [llength $lane_mask]}]
set names {}
for {set bit 0} {$bit < [llength $write_data]} {incr bit} {
  if {$bit % $lane_bits == $lane_bits / 2} {
    lappend names [lindex $lane_mask [expr {$bit / $lane_bits}]]
  }
  if {$bit == [llength $write_data] / 2} {
    lappend names dispatch_take write_accept {*}[bus_bits write_bank] {*}[bus_bits write_row]
  }
  lappend names [lindex $operand0 $bit] [lindex $operand1 $bit] [lindex $operand2 $bit] \
    [lindex $write_data $bit]
}
place_edge_pins $names south $core_x0 $core_x1

# EAST: TEST
# Chain i is stitched as a loop from the east edge, so its scan input and output sit side
# by side, chain 0 at the south.
set names {}
set scan_in [bus_bits scan_in]
set scan_out [bus_bits scan_out]
set chains [llength $scan_in]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $chains / 2} {
    lappend names scan_en test_mode
  }
  lappend names [lindex $scan_in $chain] [lindex $scan_out $chain]
}
place_edge_pins $names east $core_y0 $core_y1

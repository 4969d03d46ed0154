# READ POINTER CLOCK
# The dispatch queue's read pointer selects the queue head on the path to the operand
# outputs, through a buffer tree to 396 AND-OR gates. Its four registers sit on the ungated
# branch, which the tree builder pads with delay buffers to meet the gated branches, so they
# were clocked 26 ps after the register from which the operand budget counts. After the third
# rebuild's ECO and threshold swap, the operand outputs missed by 24.5 ps at SS, while the
# pointer's own inputs had 35 ps of setup slack and 33 ps of hold slack.
# The four registers therefore get a clock buffer of their own at their centre, fed from the
# net two levels above their leaf net, which clocks them about 50 ps earlier. Clocked from the
# net one level up without a buffer of their own, the tree step's far-sink rule (in
# flow/common/post_cts.tcl) gave them such a buffer on that net, which left them only about 20
# ps earlier. On the third rebuild's ECO database, clocked 50 ps earlier (placement estimates
# for the moved pins), the operands passed by 25.2 ps, the pointer's inputs missed by 6.4 ps,
# which the tree step's repair takes on, and the worst hold slack of the block was 7.5 ps.
# Then the common steps run.
set pointer_block [ord::get_db_block]
set pointer_master BUFx12_ASAP7_75t_R

proc pointer_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set pointer_pins {}
set pointer_x 0
set pointer_y 0
foreach inst [$pointer_block getInsts] {
  if {[string match {read_pointer*} [$inst getName]]} {
    lappend pointer_pins [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set pointer_x [expr {$pointer_x + $x / 4}]
    set pointer_y [expr {$pointer_y + $y / 4}]
  }
}
if {[llength $pointer_pins] != 4} {
  error "Expected the 4 read pointer registers, found [llength $pointer_pins]."
}
set feed_net [[lindex $pointer_pins 0] getNet]
foreach level {1 2} {
  set driver [pointer_net_driver $feed_net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "The read pointer's clock has no buffer $level levels up, at [$feed_net getName]."
  }
  set feed_net [[$driver findITerm A] getNet]
}
set pointer_buffer [odb::dbInst_create $pointer_block [[ord::get_db] findMaster $pointer_master] clock_read_pointer]
$pointer_buffer setLocation $pointer_x $pointer_y
$pointer_buffer setPlacementStatus PLACED
set pointer_net [odb::dbNet_create $pointer_block clock_read_pointer_net]
$pointer_net setSigType CLOCK
foreach pin $pointer_pins {
  $pin disconnect
  $pin connect $pointer_net
}
[$pointer_buffer findITerm Y] connect $pointer_net
[$pointer_buffer findITerm A] connect $feed_net
puts "Read pointer registers clocked from [$feed_net getName] through clock_read_pointer"
# The edits bypass the parasitics estimator, which stops the next netlist edit with EST-0104
# until the parasitics are estimated again.
estimate_parasitics -placement

source $::env(REPO_DIR)/flow/common/post_cts.tcl

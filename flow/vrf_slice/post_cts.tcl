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
#
# UNGATED BRANCH
# The tree builder pads the ungated branch with a chain of delay buffers to meet the gated
# branches. In the sign-off of the rebuild with the pointer's own buffer (commit 71fe5ee), its
# registers arrived up to 53.9 ps after the mean of the port registers at SS, against the 50 ps
# port-skew limit (tag_collector, 30 of 1,728 port registers over); the sign-off on 2004c5e,
# with another draw of that chain, had read 34.6 ps. The last delay buffer of the chain, which
# drives the branch's root buffer alone and took 37.8 ps at SS, is therefore taken out, which
# clocks the ungated registers about 38 ps earlier. The pointer's own buffer is then fed from
# the net one level above the pointer's leaf net instead of two, which adds that level's
# buffer back on its path and keeps the pointer about where it was.
#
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
set branch_buffers {}
foreach level {1 2} {
  set driver [pointer_net_driver $feed_net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "The read pointer's clock has no buffer $level levels up, at [$feed_net getName]."
  }
  lappend branch_buffers $driver
  set feed_net [[$driver findITerm A] getNet]
}
# The net two levels up is the ungated branch's root net; its driver is the root buffer.
set branch_root [pointer_net_driver $feed_net]
if {$branch_root eq "" || ![string match BUF* [[$branch_root getMaster] getName]]} {
  error "The ungated branch's root net [$feed_net getName] has no buffer."
}
# The pointer's buffer takes the net one level above its leaf net.
set feed_net [[[lindex $branch_buffers 0] findITerm A] getNet]

# The delay buffer in front of the ungated branch's root buffer, which must drive it alone.
set root_input [$branch_root findITerm A]
set delay_buffer [pointer_net_driver [$root_input getNet]]
if {$delay_buffer eq "" || ![string match delaybuf* [$delay_buffer getName]]} {
  error "The ungated branch's root [$branch_root getName] is not driven by a delay buffer."
}
set delay_net [$root_input getNet]
set delay_sinks [llength [$delay_net getITerms]]
if {$delay_sinks != 2 || [llength [$delay_net getBTerms]] != 0} {
  error "The delay buffer [$delay_buffer getName] drives more than the ungated branch's root."
}
set chain_net [[$delay_buffer findITerm A] getNet]
$root_input disconnect
$root_input connect $chain_net
puts "Ungated branch root [$branch_root getName] fed from [$chain_net getName];\
  delay buffer [$delay_buffer getName] taken out"
odb::dbInst_destroy $delay_buffer
odb::dbNet_destroy $delay_net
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

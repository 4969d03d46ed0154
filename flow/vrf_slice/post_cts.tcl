# READ POINTER CLOCK
# The dispatch queue's read pointer selects the queue head on the path to the operand
# outputs, through a buffer tree to 396 AND-OR gates. Its four registers sit on the ungated
# branch, which the tree builder pads with delay buffers to meet the gated branches, so they
# were clocked 26 ps after the register from which the operand budget counts. After the third
# rebuild's ECO and threshold swap, the operand outputs missed by 24.5 ps at SS, while the
# pointer's own inputs had 35 ps of setup slack and 33 ps of hold slack.
# The four registers therefore move one level up their tree, from their leaf buffer's output
# to its input, which clocks them about 50 ps earlier. On that database (placement estimates
# for the moved pins) the operands then passed by 25.2 ps, the pointer's inputs missed by
# 6.4 ps, which the tree step's repair takes on, and the worst hold slack of the block was
# 7.5 ps. Then the common steps run (flow/common/post_cts.tcl).
set pointer_block [ord::get_db_block]
set moved 0
foreach inst [$pointer_block getInsts] {
  if {![string match {read_pointer*} [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "The read pointer register [$inst getName] has no clock buffer driving [$leaf_net getName]."
  }
  set upper_net [[$leaf_buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upper_net
  puts "Read pointer register [$inst getName] moved from [$leaf_net getName] to [$upper_net getName]"
  incr moved
}
if {$moved != 4} {
  error "Expected the 4 read pointer registers, moved $moved."
}
# The moves bypass the estimator, which stops the next netlist edit with EST-0104 until the
# parasitics are estimated again.
estimate_parasitics -placement

source $::env(REPO_DIR)/flow/common/post_cts.tcl

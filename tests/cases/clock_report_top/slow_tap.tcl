# One slice's tap driven through a chain of four more buffers.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set source [[$block findInst clock_tap_u_slice_0] findITerm Y]
set net [$source getNet]
lassign [$source getAvgXY] found x y
$source disconnect
for {set index 0} {$index < 4} {incr index} {
  set inner [odb::dbNet_create $block slow_tap_net_$index]
  $source connect $inner
  set buffer [odb::dbInst_create $block $master slow_tap_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $inner
  set source [$buffer findITerm Y]
}
$source connect $net

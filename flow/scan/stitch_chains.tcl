# SCAN CHAINS
# Chains are stitched by location once the cells have a place. The flops are cut into as
# many strips as there are chains, with equal counts, across the edge that holds the scan
# ports. Chain i takes the strip nearest to its scan_in[i] port and runs as a loop: inward
# along the strip's half nearer scan_in[i], back along the other half to scan_out[i].
#
# SDFHx<n> has only QN, so every stage inverts: the flop at position k (from 1 at scan_in)
# holds the shifted bit inverted k-1 times. A chain of odd length gets an inverter before
# its scan_out, so that every chain passes its input through unchanged.
set block [ord::get_db_block]
set db [ord::get_db]
set maximum_length 300

proc port_bits {block bus} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# A level stitches its own chains on the lowest SCAN_CHAINS bits of scan_in and scan_out.
# The higher bits of the top belong to the partitions' chains.
set scan_inputs [port_bits $block scan_in]
set scan_outputs [port_bits $block scan_out]
if {[info exists ::env(SCAN_CHAINS)]} {
  set scan_inputs [lrange $scan_inputs 0 [expr {$::env(SCAN_CHAINS) - 1}]]
  set scan_outputs [lrange $scan_outputs 0 [expr {$::env(SCAN_CHAINS) - 1}]]
}
set chains [llength $scan_inputs]
if {$chains == 0 || $chains != [llength $scan_outputs]} {
  utl::error FLW 920 "scan ports do not pair: $chains scan_in, [llength $scan_outputs] scan_out"
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
    lassign [centre [$inst getBBox]] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $maximum_length} {
  utl::error FLW 921 "$count scan flops need chains of $length, more than $maximum_length"
}

# EDGE OF THE SCAN PORTS
set die [$block getDieArea]
set sum_x 0
set sum_y 0
foreach bterm $scan_inputs {
  lassign [centre [$bterm getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set port_x [expr {$sum_x / $chains}]
set port_y [expr {$sum_y / $chains}]
set distances [list \
  east [expr {[$die xMax] - $port_x}] west [expr {$port_x - [$die xMin]}] \
  north [expr {[$die yMax] - $port_y}] south [expr {$port_y - [$die yMin]}]]
set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]

# Strips run across the port edge (index 2 is y for east and west), and each one runs
# from the edge inward along index 1.
if {$edge in {east west}} {
  set across 2
  set along 1
} else {
  set across 1
  set along 2
}
set inward [expr {$edge in {east north} ? "-decreasing" : "-increasing"}]
set outward [expr {$edge in {east north} ? "-increasing" : "-decreasing"}]

# Ports in order across the edge, so that chain ports and strips pair by position.
set port_order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set position [centre [[lindex $scan_inputs $chain] getBBox]]
  lappend port_order [list $chain [lindex $position [expr {$across - 1}]]]
}
set port_order [lsort -real -index 1 $port_order]

# STITCHING
set flops [lsort -real -index $across $flops]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set port_buffers 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain position instance inverted"
set first 0
set strip 0
foreach entry $port_order {
  set chain [lindex $entry 0]
  set size [expr {$count / $chains + ($strip < $count % $chains ? 1 : 0)}]
  set members [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size
  incr strip
  set half [expr {$size / 2}]
  set near [lrange $members 0 [expr {$half - 1}]]
  set far [lrange $members $half end]
  # The half nearer scan_in goes first.
  set input_position [lindex [centre [[lindex $scan_inputs $chain] getBBox]] [expr {$across - 1}]]
  set output_position [lindex [centre [[lindex $scan_outputs $chain] getBBox]] [expr {$across - 1}]]
  if {$input_position > $output_position} {
    lassign [list $far $near] near far
  }
  set order [concat [lsort -real $inward -index $along $near] [lsort -real $outward -index $along $far]]

  set scan_in [lindex $scan_inputs $chain]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  set position 0
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
    incr position
    puts $report "$chain $position [$inst getName] [expr {($position - 1) % 2}]"
  }

  if {$size % 2 == 1} {
    set last [lindex $order end 0]
    set inverter [odb::dbInst_create $block $inverter_master "scan_out_inverter_$chain"]
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_inverted_$chain"]
    [$inverter findITerm Y] connect $previous
    set location [$last getLocation]
    $inverter setLocation [lindex $location 0] [lindex $location 1]
    $inverter setPlacementStatus PLACED
  }

  # The RTL ties scan_out low, through the port buffer once ports are buffered. The
  # chain takes over the port buffer's input. Where there is none, a buffer is added at
  # the port, so that the port is driven by a cell of its own and not by the last flop's
  # functional net. Detailed placement legalizes it.
  set scan_out [lindex $scan_outputs $chain]
  set port_net [$scan_out getNet]
  set target {}
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        set target [$driver findITerm A]
      }
    }
  }
  if {$target eq {}} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $scan_out connect $port_net
    [$buffer findITerm Y] connect $port_net
    lassign [centre [$scan_out getBBox]] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set target [$buffer findITerm A]
    incr port_buffers
  }
  $target disconnect
  $target connect $previous
}
close $report

# Tie cells that drove the scan outputs now drive nothing.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# Nets left without a driver or load by the rewiring.
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 922 "Stitched $count scan flops into $chains chains of at most $length from the $edge edge."
utl::info FLW 923 "Added $port_buffers scan_out port buffers."

set block [ord::get_db_block]

proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc add_buffer { name master x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_clock_net { name driver loads } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

# CLOCK PORT AND SINKS
set port [$block findBTerm clk]
set clock_net [$port getNet]
lassign [pin_centre [lindex [$port getBPins] 0]] port_x port_y
set die_top [microns [[$block getDieArea] yMax]]

set slices {}
set register_pins {}
set divider_pin ""
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set partition_pin([$inst getName]) $iterm
  } elseif {[string match *u_clock_divider*u_gate* [$inst getName]]} {
    set divider_pin $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {$divider_pin eq ""} {
  error "The clock divider's gate is not on the clk net"
}
foreach name [lsort [array names partition_pin u_slice_*]] {
  lassign [pin_centre $partition_pin($name)] x y
  lappend slices [list $name $x $y]
}
set slices [lsort -real -index 1 $slices]
if {[llength $slices] != 4 || ![info exists partition_pin(u_ctrl)]} {
  error "Expected four slices and control on the clk net, found [array names partition_pin]"
}

# CHANNEL
# The tree runs along the channel between the slices and control.
set slice_top 0.0
foreach slice $slices {
  set slice_top [expr {max($slice_top, [microns [[[$block findInst [lindex $slice 0]] getBBox] yMax]])}]
}
set ctrl_box [[$block findInst u_ctrl] getBBox]
set ctrl_bottom [microns [$ctrl_box yMin]]
set ctrl_middle [expr {([microns [$ctrl_box yMin]] + [microns [$ctrl_box yMax]]) / 2}]
set channel_y [expr {($slice_top + $ctrl_bottom) / 2}]
set slice_x [lmap slice $slices {lindex $slice 1}]
set west_x [expr {([lindex $slice_x 0] + [lindex $slice_x 1]) / 2}]
set east_x [expr {([lindex $slice_x 2] + [lindex $slice_x 3]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]

# TOP LOGIC BANDS
# The top logic's registers lie in two bands, the channel below control and the north strip
# above it. One tree over both crossed control a dozen times, so each band is a tap of its
# own, and the stock builder roots its tree at the centroid of the band's registers.
# Registers in the flanks join the nearer band.
set band(channel) {}
set band(north) {}
foreach iterm $register_pins {
  lassign [pin_centre $iterm] x y
  lappend band([expr {$y > $ctrl_middle ? "north" : "channel"}]) $iterm
}
set other_taps {}
foreach name {channel north} {
  set count [llength $band($name)]
  if {$count == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $band($name) {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend other_taps [list $name [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band($name)]
  puts [format "Top logic tap %s: %d registers" $name $count]
}
lassign [pin_centre $partition_pin(u_ctrl)] ctrl_x ctrl_y
lappend other_taps [list u_ctrl $ctrl_x $ctrl_y [list $partition_pin(u_ctrl)]]
lassign [pin_centre $divider_pin] divider_x divider_y
lappend other_taps [list divider $divider_x $divider_y [list $divider_pin]]

# H-TREE
# Every tap is four buffers below the clk pin: the root, the centre, a node and the tap's own
# buffer. Each node drives two loads half a slice pitch away on either side along the
# channel, so that every buffer of a level sees the same load and wire.
set root [add_buffer clock_root BUFx16f_ASAP7_75t_R $port_x [expr {$die_top - 2.0}]]
$clock_net setSigType CLOCK
[$root findITerm A] connect $clock_net

set centre [add_buffer clock_centre BUFx16f_ASAP7_75t_R $centre_x $channel_y]
set trunk [add_clock_net clock_trunk_net $root [list [$centre findITerm A]]]

set reach [expr {$east_x - $centre_x}]
set half_pitch [expr {([lindex $slice_x 1] - [lindex $slice_x 0] + [lindex $slice_x 3] - [lindex $slice_x 2]) / 4}]

# SLICE TAPS
set nodes {}
set node_nets {}
foreach side {west east} x [list $west_x $east_x] pair {{0 1} {2 3}} {
  set node [add_buffer clock_node_$side BUFx16f_ASAP7_75t_R $x $channel_y]
  lappend nodes [$node findITerm A]
  set loads {}
  foreach index $pair {
    lassign [lindex $slices $index] name tap_x
    set buffer [add_buffer clock_tap_$name BUFx12_ASAP7_75t_R $tap_x $channel_y]
    add_clock_net clock_tap_${name}_net $buffer [list $partition_pin($name)]
    lappend loads [$buffer findITerm A]
  }
  lappend node_nets [add_clock_net clock_node_${side}_net $node $loads]
}

# OTHER TAPS
# Control, the top logic bands and the divider each hang from a node of their own, with a
# dummy load where a second tap would be. Their sinks lie nearer the centre, so each path is
# folded along the channel to the slices' length. The length goes above the tap buffer, on
# the branch and the node's net, which run on M6 and M7: a routed trial that put it on the tap
# net instead left control's 60 um tap net 22 ps slower than a slice's. Each tap buffer
# therefore stands at its sink (control's, below its clock pin in the channel), and its node is
# placed along the channel so that the node's distance from the centre plus the node net's run
# to the tap buffer equals a slice's node distance plus half a slice pitch, or comes nearest
# it. Where several places do so equally, the node net's run is kept nearest a slice's half
# pitch. The divider's gate stands 141 um west of the centre, beyond a slice's 120.5 um, and the
# second rebuild put its node at the centre, so its node net ran 142 um to the tap buffer with
# 28.4 ps of wire and a 92.8 ps slew at the buffer, and its tap came 26 to 28 ps after the
# slices' (routed, SS). Its node now stands half a pitch from the tap buffer, and the rest of
# the run is on the branch, as a slice's is. A dummy that would fall off the die stands on the
# tap buffer's side of the node. Positions are searched in steps of 0.5 um.
proc node_place { tap_x tap_y centre_x channel_y length half_pitch } {
  set die [[ord::get_db_block] getDieArea]
  set low [expr {[microns [$die xMin]] + 1.0}]
  set high [expr {[microns [$die xMax]] - 1.0}]
  set places {}
  foreach side {-1 1} {
    for {set step 0} {$step <= 4 * $length} {incr step} {
      set distance [expr {$step / 2.0}]
      set node_x [expr {$centre_x + $side * $distance}]
      # The dummy stands half a pitch from the node, away from the tap buffer, or towards it
      # where the die ends first.
      set away [expr {$tap_x >= $node_x ? -1 : 1}]
      set dummy_x {}
      foreach direction [list $away [expr {-$away}]] {
        set candidate [expr {$node_x + $direction * $half_pitch}]
        if {min($node_x, $candidate) >= $low && max($node_x, $candidate) <= $high} {
          set dummy_x $candidate
          break
        }
      }
      if {$dummy_x eq {}} {
        continue
      }
      set run [expr {abs($tap_x - $node_x) + abs($tap_y - $channel_y)}]
      lappend places [list [expr {abs($distance + $run - $length)}] [expr {abs($run - $half_pitch)}] \
        $node_x $dummy_x]
    }
  }
  if {[llength $places] == 0} {
    error "No place on the channel for a node to ($tap_x, $tap_y)"
  }
  # Of the places within 0.5 um of the length, the one whose run to the tap buffer is nearest
  # half a pitch wins, since a slice's node drives its taps over half a pitch.
  set least [lindex [lsort -real -index 0 $places] 0 0]
  set fitting {}
  foreach place $places {
    if {[lindex $place 0] <= $least + 0.5} {
      lappend fitting $place
    }
  }
  return [lrange [lindex [lsort -real -index 1 $fitting] 0] 2 3]
}

set tap_nets {}
foreach tap $other_taps {
  lassign $tap name sink_x sink_y loads
  if {$name eq "u_ctrl"} {
    set tap_y $channel_y
  } else {
    set tap_y $sink_y
  }
  lassign [node_place $sink_x $tap_y $centre_x $channel_y [expr {$reach + $half_pitch}] $half_pitch] node_x dummy_x
  set node [add_buffer clock_node_$name BUFx16f_ASAP7_75t_R $node_x $channel_y]
  lappend nodes [$node findITerm A]
  set buffer [add_buffer clock_tap_$name BUFx12_ASAP7_75t_R $sink_x $tap_y]
  set net [add_clock_net clock_tap_${name}_net $buffer $loads]
  if {$name in {channel north}} {
    lappend tap_nets $net
  }
  set dummy [add_buffer clock_dummy_$name BUFx12_ASAP7_75t_R $dummy_x $channel_y]
  lappend node_nets [add_clock_net clock_node_${name}_net $node [list [$buffer findITerm A] [$dummy findITerm A]]]
  # global_connect skips a cell that is not to be touched, so the dummy gets its supply here:
  # the third rebuild's top sign-off found the dummies' eight supply pins on no net.
  foreach supply {VDD VSS} {
    [$dummy findITerm $supply] connect [$block findNet $supply]
  }
  set_dont_touch [get_cells [$dummy getName]]
  puts [format "Tap %s: node at x %.2f, tap buffer at (%.2f, %.2f), dummy at x %.2f" $name $node_x $sink_x $tap_y $dummy_x]
}
set branch [add_clock_net clock_branch_net $centre $nodes]

# DIVIDED CLOCK
# The divider's gate drives the divided clock's tree and the axi_aclk port. An x1 gate gave
# 200 ps of slew at the slow corner, so the gate is sized up and a strong buffer beside it
# takes every load. The port's own buffer is moved into the tree once it is built.
set gate [$divider_pin getInst]
$gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set divided_net [[$gate findITerm GCLK] getNet]
set port_driver [[[$block findBTerm axi_aclk] getNet] getFirstOutput]
set port_buffer [expr {$port_driver eq "NULL" ? "" : [$port_driver getInst]}]
set divided_loads {}
foreach iterm [$divided_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $port_buffer} {
    lappend divided_loads $iterm
  }
}
set divided_buffer [add_buffer clock_divided BUFx16f_ASAP7_75t_R $divider_x $divider_y]
set divided_tree [add_clock_net clock_divided_net $divided_buffer $divided_loads]
[$divided_buffer findITerm A] connect $divided_net
$divided_net setSigType CLOCK

# The H-tree's buffers are legalized once and then held, because the tree builder moves the
# driver of a net that it builds, and later legalizing would spread them from their nodes.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

puts [format "Clock trunk from (%.2f, %.2f) to the channel at y %.2f, centre x %.2f, nodes at x %.2f and %.2f" \
  $port_x $port_y $channel_y $centre_x $west_x $east_x]

# TRUNK AND BRANCH ROUTING
# The global router keeps a net that drives no register clock pin within the clock layer
# range, so the trunk, the branches and the builder's upper levels route on M6 and M7
# (M7 runs vertically, M6 horizontally). Tap nets clock a partition pin and keep the
# signal layers. The trunk and branches also take double spacing, because M6 and M7
# allow only a few wide widths.
set_routing_layers -clock M6-M7
create_ndr -name clock_trunk -spacing {M6:M7 *2} -width *1
foreach net [concat $clock_net $trunk $branch $node_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Timing estimates of those nets use the upper layers too.
set_wire_rc -clock -layer M6

# STOCK TREES BELOW THE TOP TAPS
# Only the top logic's tap nets and the divided clock behind the gate are built. The H-tree
# and the partition taps stay as placed here.
set tree_args [list -sink_clustering_enable -repair_clock_nets \
  -clk_nets [concat [lmap net $tap_nets {$net getName}] [$divided_tree getName]]]
foreach {variable flag} {CTS_BUF_LIST -buf_list CTS_CLUSTER_SIZE -sink_clustering_size \
  CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter CTS_BUF_DISTANCE -distance_between_buffers} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend tree_args $flag $::env($variable)
  }
}
set ::env(CTS_ARGS) $tree_args

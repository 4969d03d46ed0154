# STORE GATE GROUPS
# The write register's clock gate takes write_accept, an input with the register budget
# (Timing budgets, Partition port delays), on its enable. One gate for its 141 registers sat
# at the root of a gated tree that spans the slice: its clock arrived 184 ps ahead of the
# registers', and the enable missed its setup by 24.8 ps after the ECO. The gate is
# therefore cloned, one gate for each group of about 24 registers that lie together, and
# each clone is placed at its group's centre. The tree builder then gives each clone a
# shallow tree, so the gates are clocked later and the enable gains that time. Sign-off's
# equivalence check proves clock gates as enables, clones included.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set group_size 24

set gate [$block findInst u_store_gate.u_icg]
if {$gate eq "NULL"} {
  error "The store register's clock gate u_store_gate.u_icg is not in the block."
}
set gated_net [[$gate findITerm GCLK] getNet]
set sinks {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm getInst] ne $gate} {
    lappend sinks $iterm
  }
}
set count [expr {max(1, round([llength $sinks] / double($group_size)))}]

# Groups by k-means on the sinks' places, started from the sinks in order of x.
set points {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  lappend points [list $x $y]
}
set by_x [lsort -real -index 0 $points]
set centres {}
for {set i 0} {$i < $count} {incr i} {
  lappend centres [lindex $by_x [expr {int(($i + 0.5) * [llength $by_x] / $count)}]]
}
for {set round 0} {$round < 20} {incr round} {
  set members [lrepeat $count {}]
  set index 0
  foreach point $points {
    set best 0
    set best_distance Inf
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $centres $i] cx cy
      set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lset members $best [concat [lindex $members $best] $index]
    incr index
  }
  set centres {}
  foreach group $members {
    set sx 0.0
    set sy 0.0
    foreach index $group {
      set sx [expr {$sx + [lindex $points $index 0]}]
      set sy [expr {$sy + [lindex $points $index 1]}]
    }
    set n [expr {max(1, [llength $group])}]
    lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
  }
}

# Clones share the gate's clock, enable and test enable. The first group keeps the gate.
set master [$gate getMaster]
set connections {}
foreach pin {CLK ENA SE} {
  lappend connections $pin [[$gate findITerm $pin] getNet]
}
set group_index 0
foreach group $members centre $centres {
  if {[llength $group] == 0} {
    continue
  }
  if {$group_index == 0} {
    set clone $gate
  } else {
    set clone [odb::dbInst_create $block $master u_store_gate.u_icg_group$group_index]
    foreach {pin net} $connections {
      [$clone findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block store_clk_group$group_index]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach index $group {
      set iterm [lindex $sinks $index]
      $iterm disconnect
      $iterm connect $net
    }
  }
  lassign $centre cx cy
  $clone setLocation [expr {int($cx)}] [expr {int($cy)}]
  $clone setPlacementStatus PLACED
  puts [format "Store gate group %d: %d registers around (%.1f, %.1f) um" $group_index \
    [llength $group] [expr {$cx / $microns}] [expr {$cy / $microns}]]
  incr group_index
}
detailed_placement
check_placement

source [file join [file dirname [info script]] .. common clock_tree.tcl]

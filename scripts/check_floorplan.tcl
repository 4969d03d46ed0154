set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# SETTINGS
# Only plain "export NAME = value" lines are read from the level's configuration.
set settings [dict create]
set config [open $::env(CONFIG)]
set text [string map [list "\\\n" " "] [read $config]]
close $config
foreach line [split $text \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
foreach name {DIE_AREA CORE_AREA MAX_ROUTING_LAYER TARGET_UTILIZATION MACRO_ROWS_HALO_X \
    MACRO_ROWS_HALO_Y SCAN_CHAINS PIN_SIDES} {
  if {![dict exists $settings $name]} {
    set common [file join [file dirname $::env(CONFIG)] .. common asap7.mk]
    set file [open $common]
    while {[gets $file line] >= 0} {
      if {[regexp "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*\$" $line -> value]} {
        dict set settings $name $value
      }
    }
    close $file
  }
  if {![dict exists $settings $name]} {
    fail "setting $name is missing"
    dict set settings $name {}
  }
}

read_db $::env(ODB)
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
# The top's floorplan is derived from the partitions' outlines, so the die and core must be
# exactly as configured.
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
  set wanted [dict get $settings $name]
  if {[llength $wanted] != 4} {
    fail "$name is not four numbers"
    continue
  }
  foreach a $found b $wanted {
    if {abs($a - $b) > 0.001} {
      fail "$name is {$found} in the database, not {$wanted}"
      break
    }
  }
}

# ROUTING LAYERS
if {[dict get $settings MAX_ROUTING_LAYER] ne "M5"} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M5"
}
set top_level [[[ord::get_db] getTech] findLayer M5]
set top_level [$top_level getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "M5"} {
    fail "supply pin $supply is on {[lsort -unique $layers]}, not M5"
  }
}

# UTILIZATION
# Cells and macros over the core. After placement the figure may exceed the starting
# target by the buffers, taps and scan flops that the flow adds, up to 12 points.
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set target [dict get $settings TARGET_UTILIZATION]
puts [format "utilization %.1f%% (starting target %s%%)" $utilization $target]
if {$target ne {} && ($utilization < $target - 1 || $utilization > $target + 12)} {
  fail [format "utilization %.1f%% is outside %s%% to %s%%" $utilization $target [expr {$target + 12}]]
}

# MACROS
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    fail "macro $name is outside the core"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  lappend keepouts [list $name [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] $box]
}

# MACRO LEGALITY
# Macros sit on the manufacturing grid and overlap neither each other nor the cells. Their
# rows start on a multiple of 2.16 um, where the cell rows and the M4 tracks of the macro
# pins line up.
set grid [[ord::get_db_tech] getManufacturingGrid]
set row_grid [ord::microns_to_dbu 2.16]
foreach macro $macros {
  lassign [$macro getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro [$macro getName] is off the manufacturing grid"
  }
  if {$y % $row_grid != 0} {
    fail [format "macro %s starts at y %.3f um, off the 2.16 um row grid" [$macro getName] [microns $y]]
  }
  foreach other $macros {
    if {[$other getName] <= [$macro getName]} {
      continue
    }
    set a [$macro getBBox]
    set b [$other getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# SUPPLY CONNECTIONS
# Every supply pin of every cell and macro is on a supply net of its own kind.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 5} {
  fail "[expr {$unconnected - 5}] more supply pins are unconnected"
}

# SUPPLY STRAPS OVER MACROS
# A macro crossed by a single M5 strap of a supply has about a quarter more drop than one
# crossed by two, so every macro must be crossed by at least two of each.
foreach macro $macros {
  set box [$macro getBBox]
  foreach supply {VDD VSS} {
    set columns {}
    set net [$block findNet $supply]
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          set layer [$wire getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M5" && [$wire xMin] >= [$box xMin] &&
              [$wire xMax] <= [$box xMax] && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
            lappend columns [$wire xMin]
          }
        }
      }
    }
    set crossings [llength [lsort -unique $columns]]
    if {$crossings < 2} {
      fail "macro [$macro getName] is crossed by $crossings M5 straps of $supply, not 2"
    }
  }
}

# Orientation: the pins of the kit's macro are on its west edge, so R0 and MX put them west
# and MY and R180 east. Each pin edge must face a channel of at least 5 um.
set channel [ord::microns_to_dbu 5.0]
foreach keepout $keepouts {
  lassign $keepout name x0 y0 x1 y1 box
  set inst [$block findInst $name]
  set orient [$inst getOrient]
  if {$orient in {R0 MX}} {
    set side west
    set reach [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  } elseif {$orient in {MY R180}} {
    set side east
    set reach [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  } else {
    fail "macro $name has orientation $orient, its pins face neither east nor west"
    continue
  }
  lassign $reach rx0 ry0 rx1 ry1
  if {$rx0 < [$core xMin] || $rx1 > [$core xMax]} {
    fail "macro $name has its pins ($side) against the core edge"
  }
  foreach other $keepouts {
    set other_box [lindex $other 5]
    if {[lindex $other 0] ne $name && [$other_box xMin] < $rx1 && [$other_box xMax] > $rx0 &&
        [$other_box yMin] < $ry1 && [$other_box yMax] > $ry0} {
      fail "macro $name has its pins ($side) facing macro [lindex $other 0]"
    }
  }
}
if {[dict exists $settings MACRO_ORIENTATIONS]} {
  foreach rule [dict get $settings MACRO_ORIENTATIONS] {
    lassign [split $rule :] pattern orient
    foreach macro $macros {
      if {[string match $pattern [$macro getName]] && [$macro getOrient] ne $orient} {
        fail "macro [$macro getName] is [$macro getOrient], not $orient"
      }
    }
  }
}

# Keep-outs: no standard cell inside a macro's halo.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie in macro keep-outs"
}

# PIN SIDES
# PIN_SIDES lists pattern:edge pairs, the first match wins, and every signal port must match.
proc edge_of {block bterm} {
  set die [$block getDieArea]
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    fail "port $name is not placed"
    continue
  }
  set wanted {}
  foreach rule [dict get $settings PIN_SIDES] {
    lassign [split $rule :] pattern edge
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set found [edge_of $block $bterm]
  if {$wanted eq {}} {
    fail "port $name has no side in PIN_SIDES"
  } elseif {$found ne $wanted} {
    fail "port $name is on the $found edge, not $wanted"
  }
}
set clock [$block findBTerm clk]
if {$clock ne "NULL"} {
  set box [$clock getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
  if {$offset > [$die dx] / 20} {
    fail [format "clk is %.1f um off the centre of its edge" [microns $offset]]
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] over SI and QN, and through at most three inverters or
# buffers at its end, to scan_out[i].
set chained [dict create]
set lengths {}
set exclusions [expr {[dict exists $settings SCAN_EXCLUDE] ? [dict get $settings SCAN_EXCLUDE] : {}}]
for {set chain 0} {$chain < [dict get $settings SCAN_CHAINS]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set last [$next getInst]
    if {[dict exists $chained [$last getName]]} {
      fail "flop [$last getName] is on two chains"
      break
    }
    dict set chained [$last getName] $chain
    incr length
    set net [[$last findITerm QN] getNet]
  }
  set ends 0
  set frontier [expr {$net eq "NULL" ? {} : [list $net]}]
  for {set hop 0} {$hop < 4 && !$ends && $frontier ne {}} {incr hop} {
    set next_frontier {}
    foreach candidate $frontier {
      if {[lsearch -exact [$candidate getBTerms] $scan_out] >= 0} {
        set ends 1
        break
      }
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_frontier $output
          }
        }
      }
    }
    set frontier $next_frontier
  }
  if {!$ends} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length == 0 || $length > 300} {
    fail "chain $chain holds $length flops"
  }
  foreach pattern $exclusions {
    if {$last ne {} && [string match $pattern [$last getName]]} {
      fail "chain $chain ends on synchronizer [$last getName]"
    }
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  incr scan_flops
  if {![dict exists $chained [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  }
  foreach pattern $exclusions {
    if {[string match $pattern [$inst getName]]} {
      fail "synchronizer [$inst getName] is a scan flop"
    }
  }
}
puts "chains [llength $lengths], lengths $lengths, scan flops $scan_flops"

if {$failures > 0} {
  puts "CHECK FAILED: $failures"
  exit 1
}
puts "CHECK PASSED"
